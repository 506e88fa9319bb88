Tile clock tree, routing and GDS
================================

This run took the tile from synthesis to GDS at six multipliers
(``make tile-final``), with paths from ``scan_en`` under the shift-period
multicycle described in the record of the first clock-tree attempt. The SDC
change made ORFS synthesize again, on RTL that had not changed since the
step engine registered its issue operands.

Placement
---------

Placement gave 42,483 cells and 1,739 taps at 50.8% utilization, with a
setup WNS of -11.6 ps and a TNS of -49.9 ps. The worst paths still run from
an operand register into the first stage of a multiply-add unit.

Clock tree and repair
---------------------

The tree and its buffers matched the first attempt. Once the SDC had been
read again on the built tree, setup repair needed 22 resized cells and 2
buffers::

  [INFO RSZ-0094] Found 86 endpoints with setup violations.
      final |  0 |  22 |  2 | ... |  5.579 | ... |  0 | u_step/g_unit\[1\].u_mac/sum_q\[16\]$_DFF_P_/D
  [INFO RSZ-0046] Found 3231 endpoints with hold violations.
      final |  0 |  4945 |  0 | +6.3% | 15.007 | 0.000 | g_context[2].u_context/row[39]$_DFFE_PP_/SI

Hold repair at both corners, with the 15 ps margin, used 4,945 buffers. Most
of them are on shift paths into scan-in pins and behind the input ports.

Global route
------------

Global routing had no overflow, and signal wiring stayed almost entirely on
M2 to M5::

  Layer    Resource    Demand    Usage (%)    Max H / Max V / Total Overflow
  M2         281899    111008       39.38%             0 /  0 /  0
  M3         404737    196847       48.64%             0 /  0 /  0
  M4         306406     43050       14.05%             0 /  0 /  0
  M5         301207     33082       10.98%             0 /  0 /  0
  M6         196808       248        0.13%             0 /  0 /  0

Repair with global-route parasitics added 4 buffers and 156 hold buffers and
resized 91 cells. The setup WNS was +3.2 ps and the hold WNS +14.7 ps, so
detailed routing was started.

Clock arrival at the registers (the mean of early and late, global-route
parasitics) was 243 to 267 ps at the slow corner and 136 to 155 ps at the
fast corner. That is a skew of 24 ps, within the 45 ps budget. The
port registers lie within 9 ps of the mean. OpenSTA's
``report_clock_latency`` reads 67 ps because it takes the early arrival
at one register and the late arrival at another, so the 5% derates count twice.

Detailed route and finish
-------------------------

Detailed routing took 23 minutes on 8 threads and ended clean::

  [INFO DRT-0199]   Number of violations = 13201.    (iteration 0)
  [INFO DRT-0199]   Number of violations = 1715.     (iteration 1)
  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 224929 um.
  Total number of vias = 473528.

Fill placed 50,086 filler and decap cells. The final report reads the
extracted SPEF into each corner::

  Final setup, slow: WNS 4.8 ps, TNS 0.0 ps
  Final hold, slow:  WNS 20.2 ps
  Final hold, fast:  WNS 8.7 ps, TNS 0.0 ps

The table below gives the figures at each stage.

===============  ========  ========  =========  ========  ===========  ===========
Stage            WNS (ps)  TNS (ps)  Hold (ps)  Overflow  Area (um2)   Utilization
===============  ========  ========  =========  ========  ===========  ===========
Placement        -11.6     -49.9     -1.8       --        5,646        50.8%
Clock tree       +5.6      0         +14.6      --        about 6,100  --
Global route     +3.2      0         +14.7      0         6,125        55%
Routed (RCX)     +4.8      0         +8.7       0         6,125        55%
===============  ========  ========  =========  ========  ===========  ===========

Areas are the flow's design area, taps included.

Open problem: slew on constant nets
-----------------------------------

The final report and the sign-off both find 231 pins over the 320 ps slew
limit at the slow corner, all inside multiply-add units. The worst is a net
of 104 loads driven by an INVx1, whose input is a tie cell::

  u_step/g_unit[1].u_mac/_5343_/A       320.00 1735.08 -1415.08 (VIOLATED)
  Net u_step/g_unit[1].u_mac/_1041_
   Driver pins
    u_step/g_unit[1].u_mac/_4666_/Y output (INVx1_ASAP7_75t_R)
  Net net380 ... Driver pins
    u_step/g_unit[1].u_mac/_4665__381/L output (TIELOx1_ASAP7_75t_L)

The step engine ties some control inputs of some units (here
``negate_product`` of unit 1) to a constant. Synthesis keeps each
multiply-add unit as its own module, so the constant never enters the
module and its logic stays as live gates. Repair at global route reported
no slew violation and left these nets as they were, while the sign-off
counts them. Setup and hold are not affected, but ``electrical`` fails. Either the
engine passes those constants as parameters, or synthesis propagates them
into each unit before mapping. Neither was tried in this run.

Sign-off
--------

The whole sign-off run (``signoff run signoff/kf_tile.toml``) on this
database passed setup and hold in both modes at every corner, the clock
checks, routing, DRC, LVS, the grid and IR drop. Its figures are listed
below.

=========================  ===================================
Figure                     Value
=========================  ===================================
Setup slack, func SS       +4.8 ps
Hold slack, func FF        +8.1 ps
Clock latency              223 ps
Clock skew                 26 ps
Port skew                  10 ps
Clock-pin slew             33.6 ps
Placed cells               47,919
Cell area                  6,074 um2 (no fill, decap or taps)
Utilization                55.1%
Wire length                224,929 um
Router violations          0
DRC                        0 (8,333 markers in rules that stock blocks break)
IR drop                    0.92% (6.4 mV)
Power                      16.6 mW
=========================  ===================================

The first run also failed ``structure``, because the result word's bits 127
to 101 are constant and the stub's bits 63 to 48 are not read. These follow
from the word formats, so they were listed under ``[[allow]]`` with their
reasons. A second whole run, with ``--record``, then ended as follows::

  SIGNOFF OPEN kf_tile (not signed off): 25 passed; open: rtl, electrical

``electrical`` fails on the constant nets above. ``rtl`` leaves 844 of 5,181
registers unproved. Of these, 824 are listed as unmatched, among them the
output registers, and 20 next states of ``u_step.g_unit[5].u_mac.result`` differ.
Synthesis merged 37 equal registers of the RTL (in ``u_step.selected`` and
``u_control.slot_track``), which is the likely cause. The RTL has not changed
since synthesis, and ``equiv`` and the gate-level benches pass. Both items
are in the pending list.

The pictures ``tile_placement.png`` and ``tile_routed.png`` show the placed
and the routed tile, with the pin edge at the bottom.
