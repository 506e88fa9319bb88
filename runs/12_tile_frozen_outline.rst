Tile at the frozen outline
==========================

Run 12 lays the tile out again at the outline that section 8.7 of the
specification derives from run 07's routed cell area: core 81.648 x
125.820 um (466 rows), die 82.512 x 128.520 um, against run 07's 81.648 x
132.300 um core. The tile flow takes the core from ``TILE_CORE`` in its
settings; the floorplan still prints its estimate from the synthesized area
(81.648 x 132.300 um at the planned growth of 15%), which it no longer
uses. The RTL and the synthesized netlist are those of run 07 (41,448
cells, 5,091.6 um2).

First layout
------------

``make tile-views`` from an empty build folder (the first clean run of the
tile flow at its committed settings). Placement ended at -0.4 ps with
ideal clocks, the tree's repair at +3.1 ps, global route's repair at +20.0
ps of setup and +15.0 ps of hold (187 hold buffers), and detailed routing
took 29:15 on eight threads, clean after seven iterations. Final report::

    Final setup, slow: WNS 6.0 ps, TNS 0.0 ps
    Final hold, slow:  WNS 14.8 ps
    Final hold, fast:  WNS 8.6 ps, TNS 0.0 ps

Cell area 5,975.1 um2 in 48,337 cells, 58.2% of the core. The whole
sign-off run (``signoff run signoff/kf_tile.toml --record``) ended
``SIGNOFF FAIL`` on one item, every other check passing (DRC on 36 of 117
windows, IR drop, gate-level runs, power, LVS, rtl and equiv among them)::

    fail slew/func/FF: 10 pins over; worst u_step/_07620_/B1 0.3333 ns (at most 0.32)

All ten pins hang on one net of the step engine, ``u_step/net6991``, with
59 loads behind a BUFx10 (``place6996``) that placement repair had
inserted; at SS the same pin read 313.3 ps.

Trials not kept
---------------

* **A slew margin of 10% at global route** (``SLEW_MARGIN`` in a hook for
  that stage only): the repair found nothing to do (``final | +0.0% | 0 |
  0 | 0 | 0``), so the net's global-route estimate was already under 288
  ps. The run was stopped before detailed routing.

* **Repair on the routed tile** (``scripts/flow/eco.tcl`` with
  ``ECO_STEPS=design``, on the extracted parasitics): 7 slew violations,
  7 buffers, 14 nets to route again. The router stopped after its second
  iteration with ``DRT-1231`` (no access point at
  ``g_context[1].u_context/state[68]/SE``, a pin whose net was not
  touched). The script now destroys that net's wires and routes again,
  which got past the pin, but the route then stayed at 56 violations for
  all 64 iterations: 54 metal spacing and 2 shorts, between the contexts'
  clock root nets (``clknet_0_g_context[*].u_context/gated_clk``,
  ``clknet_0_clk_regs``) and the M1 and M2 rails. The result was dropped.

Second layout
-------------

The tile's flow SDC now limits fan-out to 32 (``FLOW_MAX_FANOUT``), so that
placement repair splits such nets; sign-off reads no fan-out limit. The tile
was laid out again from an empty folder.
Placement ended at -21.4 ps with ideal clocks (53.5% of the core), the
tree's repair at +3 ps with 4,862 hold buffers, and global route's repair at
+20.6 ps of setup and +15.0 ps of hold (182 hold buffers), without
overflow. Detailed routing took 20:36 on eight threads and ended clean.
Final report::

    Final setup, slow: WNS 20.7 ps, TNS 0.0 ps
    Final hold, slow:  WNS 22.2 ps
    Final hold, fast:  WNS 9.6 ps, TNS 0.0 ps

Sign-off
--------

``signoff run signoff/kf_tile.toml --record --out build/signoff-tile -j 4``
on the second layout::

    SIGNOFF PASS kf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

=============================  ====================  ====================
Figure                         Run 07                Run 12
=============================  ====================  ====================
Die                            82.512 x 135.000 um   82.512 x 128.520 um
Core                           81.648 x 132.300 um   81.648 x 125.820 um
Placed cells                   47,005                46,825
Cell area                      5,955 um2             5,925 um2
Utilization                    55.6%                 58.1%
Setup slack, func SS           +8.6 ps               +20.7 ps
Hold slack, func FF            +9.1 ps               +6.0 ps
Hold slack, func SS            +24.6 ps              +22.2 ps
Worst slew, SS                 295.1 ps              249.4 ps
Clock-pin slew, TT             26.8 ps               41.9 ps
Clock arrival, SS              224 ps                220.5 ps
Port skew, SS                  -                     13.4 ps
IR drop, VDD / VSS             0.94%                 0.90% / 0.87%
Power (sign-off workload)      16.52 mW              16.27 mW
Wire                           230,224 um            223,976 um
=============================  ====================  ====================

``rtl`` and ``equiv`` pass, DRC passes on 36 of the die's 117 windows,
mutants 28 of 30 (4 more equivalent) and 20 of 20 in control, coverage
99.5% of lines and 98.6% of branches. ``make check-utilization``: 58.1% of
the core; ``make check-slvt-tile``: 22.4% SLVT (10,498 of 46,825 cells).
The block runs 13 to 16 were placed on the first layout's views, which have
the same outline and pins; run 16's clock tree and later stages use the
second layout's views.
