=============================
Rockport-KF Integration Notes
=============================

1 Block
=======

``kf_refit`` is the Kalman refit block of one phi sector, and the correlator
carries nine of them. It is a hierarchical hard macro on ASAP7 with 16
identical tiles (``kf_tile``) in two rows of eight around a central band
that holds the top's logic and nine SRAM macros. The outline is a rectangle
of 750.114 x 349.110 um (each tile 82.512 x 128.520 um), fixed at RTL
freeze; the LEF of section 2 gives it with the pins.

The block has one clock and one reset. It takes candidates and
configuration packets from the track-cluster matcher, stubs from the stub
router, and sends refit tracks to the electron sorter. The ports, words and
handshakes are given in *Rockport-KF Interface*, and the function, limits
and budgets in the specification.

2 Deliverables
==============

The chip's top-level owner receives the views below, built from the
final database of the block that passes the ``signoff`` command. ``make handoff`` writes them into
``build/handoff`` from the final databases of the flow variants
``TOP_VARIANT`` and ``TILE_VARIANT`` (by default ``r22iw`` and ``t17``, the
build that ``make signoff`` makes and runs sign-off on), together with ``MANIFEST.txt``, which gives each file's
size, SHA-256, source database and the commit it was built from.

=========================  ==============================================  =====================
File                       Contents                                        Corners and modes
=========================  ==============================================  =====================
kf_refit.gds               layout of the block with the tiles merged in;   one
                           the SRAM macros have no layout of their own
kf_refit.lef               abstract with pins, obstructions and the        one
                           supply pins VDD and VSS on M9
kf_refit_slow.lib          timing model of the block at its pins           SS, 0.63 V, 100 C
kf_refit_typical.lib                                                       TT, 0.70 V, 25 C
kf_refit_fast.lib                                                          FF, 0.77 V, 0 C
kf_refit.v                 gate netlist without fill, decap and tap        one
                           cells, tiles as instances of kf_tile
kf_refit_physical.v        gate netlist of every cell, with VDD and VSS    one
kf_refit.spef              parasitics of the routed block                  one for every corner
kf_refit_func.sdc          constraints at the pins, as sign-off reads      func
kf_refit_shift.sdc         them                                            shift
kf_tile.v, kf_tile.spef    tile netlist and parasitics for flat timing     one
=========================  ==============================================  =====================

The kit has one set of extraction rules, so the single SPEF of each level
serves every corner, as in the flow and in sign-off. The timing models are
written from the functional SDC without its driving cell, because
``write_timing_model`` would count that cell into every arc, and with
``scan_en`` and ``test_mode`` free, so that the scan and test pins have arcs.
The SDCs name the register at the mean clock arrival to which the port
budgets refer. Timing flat across the hierarchy reads ``kf_refit.v`` and
``kf_refit.spef`` and links each of the 16 tile instances to ``kf_tile.v``
with ``kf_tile.spef`` under its path.

``make handoff-readback`` reads the views back: the LEF against the GDS
(outline, pin labels, layers and sides) and both netlists, each timing model
against OpenSTA on the netlist and SPEF, and each SDC against the netlist.

The views of r22iw with the func-mode scan input exception (``make
handoff`` at commit 5c354ad) were built and read back
(``runs/excerpts/24_handoff_readback.txt``). The LEF and the GDS agree on
the outline (750.114 x 349.110 um) and on all 491 pins; both netlists have
the LEF's ports; both SDCs read without a warning. The timing models agree
with OpenSTA on the netlist and SPEF within 1 ps at every port that was
read but one: ``candidate_ready``'s clock-to-output is 9 to 11 ps shorter
in each Liberty view than in OpenSTA (1,061.2 against 1,072.2 ps at SS), so
the readback reports 6 differences, as it did on run 21. The cause is the
port's own net: from its last buffer (a BUFx16f) to the pin it carries
16.9 fF and 19.2 ps of wire delay at SS, of which the arc that
``write_timing_model`` writes keeps 8.2 ps. An integrator who times the
block by its Liberty should add 11 ps to that output's delay. The SRAM
macros (``fakeram_256x64`` and ``fakeram7_64x256``) are abstract models,
so their timing and power, and every figure of the block that rests on
them, are estimates.

3 Clock
=======

``clk`` enters at the southwest corner of the block, where the correlator's
clock spine ends. It runs at 1.0 GHz in mode func and at 100 MHz in mode
shift. The block's timing assumes a setup uncertainty of 30 ps, a hold
uncertainty of 10 ps and 5% on-chip variation.

The insertion delay from the ``clk`` pin to the register clock pins is
limited to 595 ps at the slow corner, and the neighbouring blocks are
balanced to this figure. The skew over all registers is limited to 100 ps.
Neither limit is met. The table gives the block r22iw (run 22's
routed block after three ECO passes and threshold swaps,
``runs/23_release_build.rst``; the tile of run 17), timed flat across the
hierarchy with both netlists and their extracted parasitics (``make
check-flat-timing``); a register's arrival is the midpoint of its early and
late arrival. The ECO passes after r22i left the clock alone, so r22if and
r22iw have the same arrivals. The stage points before the tile pins are the
global-route estimate of run 21; they were not measured on the routed
block.

============================================  ===================  ===================
Point, slow corner                            Arrival              Source
============================================  ===================  ===================
band entry, after the climb from the port     81.7 ps              run 21, global route
root at the band's middle                     223.0 ps             run 21, global route
tile clock pins                               484.7 to 523.8 ps    run 21, global route
tile registers (all 16 tiles)                 632.5 to 734.8 ps    r22iw, flat, routed
top's own registers (13,712)                  636.8 to 733.2 ps    r22iw, flat, routed
all registers                                 632.5 to 734.8 ps    r22iw, flat, routed
============================================  ===================  ===================

So the latest register sees the clock 734.8 ps after the pin, and the skew
over all registers is 102.3 ps at SS (108.9 ps at FF). The latest register is
``u_tile_11/u_control/steps[9]``; the earliest at SS is a context register
of tile 4 and at FF a load-bus register of the east load stage,
``u_load_east.load_data[164]``. Section 3.1 gives both corners per tile.

3.1 Insertion, skew and the paths across the tile boundary
----------------------------------------------------------

From the flat timing of r22iw (``runs/excerpts/22iw_own_checks.txt``),
func mode, register clock pins, the midpoint of early and late arrival, in
ps.

==============  ========================  ========================
Registers       SS: earliest to latest    FF: earliest to latest
==============  ========================  ========================
u_tile_00       673.4 to 710.4            510.1 to 544.2
u_tile_01       681.6 to 718.7            517.3 to 551.5
u_tile_02       678.7 to 715.7            520.7 to 554.9
u_tile_03       680.2 to 717.2            521.6 to 555.8
u_tile_04       632.5 to 669.7            499.9 to 534.4
u_tile_05       660.6 to 697.6            509.6 to 543.7
u_tile_06       664.0 to 701.0            507.8 to 542.0
u_tile_07       674.1 to 711.2            510.2 to 544.3
u_tile_08       661.3 to 698.5            526.6 to 561.0
u_tile_09       692.1 to 729.1            539.8 to 573.9
u_tile_10       670.0 to 707.2            532.4 to 566.9
u_tile_11       697.7 to 734.8            541.9 to 576.0
u_tile_12       651.5 to 688.6            503.5 to 537.7
u_tile_13       663.1 to 700.1            507.9 to 542.0
u_tile_14       660.7 to 697.7            507.2 to 541.3
u_tile_15       659.9 to 696.9            506.2 to 540.3
top (13,712)    636.8 to 733.2            467.1 to 555.0
all registers   632.5 to 734.8 (102.3)    467.1 to 576.0 (108.9)
==============  ========================  ========================

Each tile spreads its registers over 37.0 to 37.2 ps at SS and 34.1 to
34.5 ps at FF. The worst paths across the tile boundary, timed flat:

==================  =====  ==========  =====================================================================
Group               Check  Slack, ps   Start and end point
==================  =====  ==========  =====================================================================
crossbar response   setup  +143.7 SS   g_stub_buffer[4].u_stub_buffer.select_second_q[0] to
                                       u_tile_04/response_data_q[28]
crossbar response   hold   +0.4 FF     g_stub_buffer[11].u_stub_buffer.g_stub[0].data_q[30] to
                                       u_tile_11/response_data_q[30]
crossbar request    setup  +523.8 SS   u_tile_07/request_valid to g_stub_buffer[7].u_stub_buffer.request_valid_q
crossbar request    hold   +11.8 FF    u_tile_04/request_address[1] to g_stub_buffer[4].u_stub_buffer.request_address_q[1]
merge               setup  +260.0 SS   u_tile_15/refit_valid to g_merge[7].u_merge_stage.south_free_valid
merge               hold   +4.6 FF     u_tile_00/refit_data[40] to g_merge[0].u_merge_stage.u_north.g_entry[1].data_q[40]
load                setup  +18.9 SS    u_load_east.load_data[136] to u_tile_15/load_data_q[136]
load                hold   +3.6 FF     u_load_west.load_data[22] to u_tile_10/load_data_q[22]
==================  =====  ==========  =====================================================================

Over the whole block, flat, func: setup +9.55 ps at SS (the crossbar's
bank address from stub buffer 0's read pointer) and +155.8 ps at FF; hold
+4.85 ps at SS and +0.42 ps at FF (``runs/excerpts/24_own_checks.txt``).
The load bus into tile 15, -8.7 ps flat in r22if, is +18.9 ps after the
threshold swaps.

The func SDC cuts every path from ``scan_in`` (``kf_refit_func_scan.sdc``,
which the hand-off SDC of func mode carries). Each ``scan_in[i]`` reaches
only the SI pin of the first flip-flop of tile i, whose SE comes from
``scan_en``, and func mode holds ``scan_en`` at 0, so nothing on
``scan_in`` is captured in that mode. Timed against the port's 500 ps
budget, ``scan_in[8]`` read -20.0 ps flat before the exception. In shift
mode these paths have +5,447 ps at SS. Logic that drives ``scan_in``
and toggles in func mode therefore needs no timing constraint in that
mode.

The tile's Liberty view reads paths into its inputs 66 to 76 ps earlier
than flat timing where the input arrives with a slow transition and runs
through the tile's hold buffers (``load_data`` and ``scan_in``, 281 and 354
ps of slew at the tile pin): an integrator who times the block by its own
Liberty sees only the block's pins and is not affected, but one who reuses
the tile's view should time flat.

The tile's timing views carry its clock latency (150.3 ps at SS, 114.1 ps at
FF in the views of run 17). The structure of the tree and its budget are
given in the specification, section 7.

4 Port Timing
=============

The block is timed with the port budgets below. An input delay is the part
of the clock period spent outside the block before the pin, and an output
delay is the part spent outside after the pin. The block has the rest of
the period. The minimum delay is 0 for every port.

====================================  ==============  ==============  ======================
Ports                                 Input delay     Output delay    Mode
====================================  ==============  ==============  ======================
candidate_valid, candidate_data       400 ps                          func
candidate_ready                                       400 ps          func
stub_valid, stub_data                 500 ps                          func
result_ready                          450 ps                          func
result_valid, result_data                             450 ps          func
every other port                      500 ps          500 ps          func
every port                            40%             40%             shift (period 10 ns)
====================================  ==============  ==============  ======================

Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output drives
5 fF. The stub budget is the largest because the router sits across the
die. ``candidate_ready`` and ``result_valid`` come straight from registers.

5 Reset
=======

``rst_n`` is active low and asynchronous at the pin. The block synchronizes
it for both assertion and release with two plain flip-flops, which are
outside the scan chains, so the chip needs no synchronizer for it. The
minimum low time is 32 cycles of a running ``clk`` at the pin.

The neighbours see the following in and after a reset of the block.

- Every output changes only on ``clk``, also when ``rst_n`` falls between
  two edges.
- A few cycles after ``rst_n`` falls, and no later than the first internal
  register enters reset, ``candidate_ready`` and ``result_valid`` fall and
  stub beats are no longer written. The cycle of each port is given in
  *Rockport-KF Interface*, section 7.1.
- Candidates held by the block, including those accepted in the cycles
  just before ``candidate_ready`` falls, and results that have not been
  taken are lost, and no result is sent for them after the reset.
  ``result_valid`` can fall while a result is offered, without a transfer.
- After release, beats are dropped until the first flagged beat, and
  ``candidate_ready`` stays low until every tile has left reset and that
  beat has been written. The first cycle in which a beat can be accepted is
  given in the specification, section 5.1. Because the router flags every
  1,024th beat, the block works again within 1,024 beats of the end of its
  reset.
- The coefficient memory keeps its rows across a reset of the block. It is
  not initialized at power-up.

With ``test_mode`` at 1, ``rst_n`` drives the reset directly, so the
tester controls it.

6 Stub Router
=============

The stub port has no ready, and the block takes a beat in every cycle in
which ``stub_valid`` is high. The router must set the start flag, bit 63 of
the even-lane stub, on every beat that its own count places at address 0,
which is every 1,024 beats, and on its first beat after its own reset. In
normal operation a flag therefore comes only on a beat that the block writes
at address 0. A flag at any other point realigns the ring, and the results of
the candidates in flight at that time carry status bit 98. After a reset that
the router shares with the block, its first flag must come no earlier than
N_ACCEPT + 1 cycles after it releases its own reset (specification, section
5.1). An earlier flag can be dropped, and the block then waits for the next
one, up to 1,024 beats.

7 Track-Cluster Matcher
=======================

The matcher restarts its stub count at each flagged beat, together with the
block. It must present a candidate no earlier than the cycle after the beat
that carries its last stub, because the block records the candidate's
reference when the candidate first appears at the port. A stub stays
readable until the ring has advanced 1,024 beats past it, counted to the
cycle in which the block reads it. Waiting at the port or in a tile counts
against this window, so a candidate whose oldest stub is near the end of the
window when it is presented can return with status bit 98.

Once ``candidate_valid`` is high it must stay high, with the data unchanged,
until the block takes the word. Every coefficient row that a candidate uses
must be written, lower half then upper half, after power-up and before the
candidate. The block takes at most one candidate every two cycles,
sustained, at its port and refits 16 candidates per 42 cycles in steady
state, at the six multipliers per tile of the design. Configuration packets
go in at 2 words per 3 cycles, so a full coefficient load of 128 packets
takes 192 cycles.

Soft electrons reach the limit of the curvature variance. ``c_kk`` holds
at most 131,071 LSB, a sigma of about 1.08 x 10^-5 rad/mm on the curvature,
which is about 4% of the curvature of a 2 GeV track and less than the spread
that bremsstrahlung gives a soft electron. Where a step's covariance or
innovation variance would pass its range, the value is clipped and the
result carries status bit 100 (arithmetic saturation, specification section
3.8); the refit of such a track is kept but is less precise. The range is
that of the chosen arithmetic (design review C10, open).

8 Electron Sorter
=================

Results leave in any order and are matched to candidates by their tag, so
tags of candidates in flight at the same time should differ. The sorter may
hold ``result_ready`` low. Under a long back-pressure the block stops taking
candidates while stubs keep arriving, so waiting candidates can lose their
stubs and return with status bit 98. Status bits 98 to 100 are defined in the
specification, section 3.8.

9 Power
=======

The supply pins VDD and VSS are the block's M9 straps, 1.6 um wide at a
pitch of 10.8 um over the whole outline, with M8 straps of the same size
below them. The chip's grid connects to every M9 strap of both nets: the
drop figures assume the block fed over all of its M9 pins, as the sign-off
analysis does, and a grid that feeds it at fewer points adds its own drop.
The static IR drop inside the block, from these pins to the cells, is
limited to 3% per rail. The limit
is shared between the two levels of the block, because their drops add. The
tile takes 1.5% and the top 1.5%, which is 10.5 mV each at 0.7 V. The
top's analysis counts 3 mW for each of the eight stub banks and 5 mW for the
coefficient memory. The sign-off power analysis of r22iw gives 349.2 mW at TT on the bench's
workload at 1.0 GHz, each tile counted at the 16.66 mW of its own run and
the SRAMs at the figures above; it is an estimate, since the SRAM models are
abstract. On that power the static drop is 1.16% on VDD and 1.27% on VSS
inside the top (r22iw), and 0.99% inside a tile (run 17).

10 Pins and Routing Layers
==========================

The pins are placed by interface, as listed below.

==============  ====================================================  ========
Edge            Pins                                                  Count
==============  ====================================================  ========
west            candidate_valid, candidate_ready, candidate_data      194
west            stub_valid, stub_data                                 129
west            rst_n, scan_en, test_mode                             3
north           scan_in, scan_out of chains 0 to 7                    16
south           scan_in, scan_out of chains 8 to 15                   16
east            result_valid, result_ready, result_data               130
southwest       clk                                                   1
==============  ====================================================  ========

The two scan pins of chain i sit in the channel west of tile i, on the
outer edge of its row.

The tiles route signals on M1 to M6 and the top on M1 to M7. M8 and M9
carry the block's power mesh, which the chip's grid connects to. Chip
signals must not cross the block on M1 to M7.

11 Scan
=======

The block has 16 scan chains. Chain i runs from ``scan_in[i]`` through the
four chains of tile i in order and then through the top's own segment i,
and leaves at ``scan_out[i]``. On the RTL of specification section 8.8 the
chains hold 94,334 flip-flops in all, 5,895 or 5,896 each, as shifted on the
routed netlists of run 21, and a chain takes about 59.0 us to load at
100 MHz. The order and the lengths are given in the
specification, section 9. Shift runs in mode shift at 100 MHz with
``scan_en`` and ``test_mode`` at 1. In mode func both are held at 0. Every
flip-flop is a scan flip-flop except the two of the reset synchronizer, and
the clock gates take their test enable from ``scan_en``.

12 Status
=========

Both levels pass the ``signoff`` command, but the block as a whole is not
signed off: the project's own clock check misses the insertion delay and
the skew, and ``make signoff`` has not yet run through from a clean
checkout. The tile: run 17, SIGNOFF PASS (recorded), and
SIGNOFF PASS in its release run on the same layout rebuilt. The block:
r22iw (run 22's routed block after three ECO passes and threshold swaps,
on the RTL of specification section 8.8), whole sign-off with ``--record``:
SIGNOFF PASS, 29 checks, DRC (no judged marker), LVS, routing, IR drop
(1.16% and 1.27%), port skew, power, bench, coverage, mutants and the
gate-level runs among them, and, before the func-mode scan input
exception, SIGNOFF PASS (30 checks) in its release run. Flat timing across the hierarchy is met at SS and FF in both modes
(section 3.1). Open (``signoff/pending``): the insertion delay (734.8 ps against 595 ps) and the skew
(102.3 and 108.9 ps against 100 ps); ``candidate_ready``'s clock-to-output
in the Liberty views (section 2). Measured figures are recorded in
``runs/``.
