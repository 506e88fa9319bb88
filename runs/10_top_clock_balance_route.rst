Block clock balance, global route without overflow, first detailed route
=======================================================================

Run 10 took the block from a new floorplan (the clock entry buffer's net
names fixed) through placement, the clock tree, global route and detailed
route, on the tile of run 07 and the RTL of commit eb60806, with the flow of
commit 88cfed4 (``FLOW_VARIANT=t10``; the floorplan and placement were made
in ``base`` with the same settings and copied). Two trials on the way are
recorded here, since they decided the settings.

Placement
---------

Die 750.114 x 362.070 um as in run 09, 12,624 scan flip-flops in 16 chains
of 789. Placed, before repair, with ideal clocks::

    detailed place report_worst_slack   worst slack max -154.48
    detailed place report_tns           tns max -1846.05

Global route: reserve per layer
-------------------------------

Run 09 overflowed by one or two tracks in 46 gcells around the crossbar in
the band's middle, with the platform's reserve of 25% on every layer, while
M7 carried 1.2% of its tracks. ``flow/kf_refit/pre_grt.tcl`` keeps 25% on
M2 and M3 and 10% on M4 to M7. On run 10's first tree::

    Total         14927604       2066445           13.84%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:01:41

against 91 overflows after 22 minutes in run 09.

Clock tree
----------

The trunk and H-tree are those of run 09. Three changes came after the
tree builder:

* Leaves. A probe script (not kept) found leaves of 20 registers 172 um
  across in run 09's tree, and 154 um across with a cluster diameter of
  30 um passed to the builder; the far register of such a leaf took 74 ps
  of wire and 222 ps of slew. ``top_cts_finish.tcl``
  now splits any leaf whose registers span more than 40 um (width plus
  height)::

      Leaf split: 65 leaves, 157 buffers

* Leaf balance. Each leaf is delayed at its driver's clock input until its
  registers' mean arrival reaches the 90th percentile of the leaf means::

      Leaf balance: round 0, 1366 leaves from 465.9 to 639.5 ps, target 620.3 ps, 1151 early
      Leaf balance: round 4, 1366 leaves from 612.3 to 639.5 ps, target 620.3 ps, 0 early
      Leaf balance: 4046 delay buffers

* SRAM clocks. Hung on the nearest register leaf (run 09), one SRAM was
  clocked 87 ps after its write-data registers at the fast corner; hung
  after a leaf's delay buffers (first trial of this run), 160 ps after them
  at the slow corner, and hold repair stopped at -103.9 ps. Each SRAM now
  has its own buffer beside its clock pin, fed ahead of the leaf that clocks
  most of its input registers, and delayed to 30 ps before their mean::

      SRAM clock: u_bank_0.u_sram fed ahead of leaf clknet_leaf_104_clock_registers_net
        (9 of its 73 input registers), 599.6 ps against 628.1 ps for its registers
      SRAM clock: 36 delay buffers

Repair after the tree, placement parasitics::

    [INFO RSZ-0046] Found 9981 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 14199 hold buffers.
    worst slack max 3.54
    worst slack min -27.81

The leaf balance did not reduce the hold buffers (11,155 in run 09): a
direct QN-to-SI scan path at the fast corner has about 30 ps of
clock-to-output against 10 ps of uncertainty, 10 ps of margin and the SI
hold time, so it needs a buffer whenever its capture clock comes a few
picoseconds later than its launch clock. The stage's own report
(``4_cts_final.rpt``, -594.4 ps) is taken before the project's repair and
is not used.

Global route and its parasitics
-------------------------------

With the flow's repair at global route skipped (``SKIP_INCREMENTAL_REPAIR``),
global route took 2:16 with no overflow. Its parasitics read::

    global route report_worst_slack   worst slack max -109.25   (g_stub_buffer[8] credit_first_q)
    global route report_tns           tns max -9732.84
    worst hold                        -77.71 (g_merge[4] stage_data to g_merge[5] entry SI)

The clock is the main cause. A probe on the tree of this run's first trial
compared each clock buffer's input arrival at the slow corner before and
after global route: the routed estimate is 67 ps later at the 10th
percentile, 76 ps at the median, 105 ps at the 90th and 133 ps at worst
(gated subtrees of ``clock_gated_120`` to ``123``, ``39``, ``27`` and
``205``), from long clock nets routed on M4 and M5 with detours while the
tree was estimated on M6. On the worst setup path the level-3 register net
``clknet_3_3_0_clock_registers_net`` drives 27 loads (leaf delay chains and
split buffers) with 282 ps of slew and 92 ps of wire.

Trials that were not kept
-------------------------

* Clock nets held to M6 and M7 at global route (``set_routing_layers -clock
  M6-M7``) on the same tree: the trunk and H-tree detoured (330 ps on
  ``clock_south_1``, 125 ps on ``clock_root``), and hold missed by 217 ps
  at the tile inputs, with 2,428 endpoints failing.
* The flow's repair with global-route parasitics (run 10's first tree):
  880 hold buffers in 12 minutes against 6,778 failing endpoints, stopped.
* A second leaf balance on global-route parasitics (variant ``t11``, on this
  run's tree): the routed leaf means went from 661.1 to 780.0 ps, and after
  four rounds with incremental global route from 745.4 to 852.3 ps (2,224
  delay buffers), since rerouted leaves moved. The repair that followed
  stopped with ``[ERROR EST-0104] inconsistent parasitics state``. The
  script was not kept; the tiles were not balanced against the top in it.

Detailed route
--------------

Detailed route on eight threads took 1:56:13 (peak 17.9 GB) and ended
clean after seven iterations, the first of them 32 minutes::

    [INFO DRT-0199]   Number of violations = 24195.    (iteration 0)
    [INFO DRT-0199]   Number of violations = 3887.
    [INFO DRT-0199]   Number of violations = 2569.
    [INFO DRT-0199]   Number of violations = 64.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Wire 1,184 mm (M4 368 mm, M2 233 mm, M3 227 mm, M6 224 mm, M5 127 mm, M7
4 mm), about 715,000 vias.

Final and GDS
-------------

``make top-final`` (fill, extraction, GDS merge with the tile's layout) on
``t10``, the flow's own report with each corner's SPEF::

    Final setup, slow: WNS -108.6 ps, TNS -5638.2 ps
    Final hold, slow:  WNS -61.9 ps
    Final hold, fast:  WNS -70.2 ps, TNS -24128.0 ps

443 pins exceed the 320 ps slew limit at SS (worst 585.9 ps at
``place24440/A``), on long signal nets in the band that repair with
global-route parasitics, skipped in this run, would have buffered.

Sign-off
--------

``signoff run signoff/kf_refit.toml -D variant=t10 -j 8 --out
build/signoff-top``, the block's first whole run::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    FAIL  antenna      0 of 1 items passed, 24 s
    PASS  size         2 of 2 items passed, 35 s
    FAIL  placement    4 of 5 items passed, 53 s
    PASS  design       14 of 14 items passed, 71 s
    OPEN  structure    4 of 6 items passed, 76 s
    FAIL  crossings    4 of 5 items passed, 91 s
    FAIL  grid         7 of 8 items passed, 113 s
    PASS  bench        12 of 12 items passed, 169 s
    PASS  coverage     3 of 3 items passed, 252 s
    OPEN  equiv        5 of 6 items passed, 270 s
    FAIL  parasitics   3 of 4 items passed, 283 s
    OPEN  electrical   7 of 13 items passed, 283 s
    OPEN  slack        29 of 36 items passed, 287 s
    FAIL  corners      11 of 12 items passed, 288 s
    FAIL  macros       15 of 16 items passed, 448 s
    OPEN  gatesim      0 of 18 items passed, 465 s
    FAIL  power        3 of 4 items passed, 579 s
    OPEN  rtl          5 of 6 items passed, 590 s
    FAIL  exceptions   3 of 4 items passed, 846 s
    FAIL  constrained  19 of 20 items passed, 846 s
    OPEN  clocks       5 of 10 items passed, 846 s
    FAIL  sdc          20 of 21 items passed, 846 s
    OPEN  ir           0 of 2 items passed, 887 s
    FAIL  lvs          7 of 8 items passed, 949 s
    FAIL  routing      5 of 6 items passed, 1062 s
    PASS  mutants      2 of 2 items passed, 1303 s
    FAIL  drc          3 of 4 items passed, 3901 s
    FAIL  levels       1 of 2 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL kf_refit (not signed off): 7 passed; failed: crossings, placement, macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, sdc, constrained, exceptions, levels; open: gatesim, equiv, rtl, structure, ir, slack, clocks, electrical, record; not applicable: frozen, rebuilt, faults

The run took 65 minutes, DRC most of it (563 of the die's 2,812 windows,
drawn by the tool). Every check marked FAIL above failed only on its
pending row, which named the earlier state of the block ("nothing fails
under the pending row: remove the row"): crossings, placement, macros,
grid, routing, antenna, power, DRC, LVS, corners, parasitics, sdc,
constrained, exceptions and levels pass on run 10. Those rows are removed,
so the same inputs would end OPEN; the run was not repeated to show it.
Figures: die 271,590 um2, own cell area 9,647 um2, wire 1,184 mm, power
348.95 mW (the tiles at 16.52 mW each from their own run).

Items that fail, with the pending rows they now stand under:

* slack: setup -108.6 ps at SS in func (138 of 30,858 endpoints, 5.634 ns
  in all; worst ``g_merge[4]`` head index to stage data), hold -70.2 ps at
  FF (1,544 endpoints, worst a scan input of ``u_crossbar.bank_data_q``),
  and in shift mode -116.1 ps from ``rst_n`` into the reset synchronizer.
* electrical: signal slew, as the flow's report.
* clocks: port skew 63.3 ps against 50 ps (8 of 669 port registers,
  ``u_stub_write.port_data_q``), clock-pin slew 130.1 ps at TT against
  60 ps (19 of 12,626 pins). Insertion and skew of the top's own registers
  pass.
* ir: 1.81% on VDD and 2.73% on VSS against 1.5%, at clock buffers in the
  band.
* gatesim: all 18 runs stop at the first clock edge (1 ns) on the tiles'
  ``issue_on_grid`` assertion. Read from the logs and not traced: the
  port's reset cannot yet have passed the synchronizer and the reset
  pipeline, whose random or all-ones start values hold the tiles' ``rst_n``
  high, and the assertion is armed by ``rst_n`` alone. The RTL benches,
  which start from unknown values, do not see it.
* equiv and rtl: the tiles' ``scan_in[0]`` pins are driven by the ends of
  the top's chains, stitched after synthesis.
* structure: result bits 127 to 101 (zero by definition) and candidate
  bits 189 and 188 (reserved) were not listed; they are now under
  ``[[allow]]``, and ``--only structure`` passes.

Own checks
----------

``make own-checks TOP_VARIANT=t10 CHECKS_DIR=build/checks-r10 FLAT_JOBS=1``
on the routed block and the routed tile::

    check-slvt-tile          PASS  SLVT share: 10614 of 47005 cells, 22.6%
    check-slvt-all           PASS  SLVT share: 174545 of 813574 cells, 21.5%
    check-four-state         PASS  FOUR-STATE PASS
    check-utilization        MISS  UTILIZATION: MISS: 55.6% of a 81.648 x 132.300 um core
        (10802.0 um2), target 58.0% within 1.0
    check-channels           PASS  CHANNELS: PASS: 16 channels, widest 10.032 um (limit 12.0 um)
    check-scan-shift         PASS  SCAN SHIFT: PASS: tile 4 chains, 5039 flip-flops, 1536 cycles, block 16 chains, 93248 flip-flops, 6144 cycles
    check-flat-timing        MISS  FLAT TIMING: MISS: setup -108.59 ps at slow func,
        hold -52.35 ps at slow func, hold -99.68 ps at slow shift,
        hold -70.17 ps at fast func, hold -70.17 ps at fast shift
    check-clock-insertion    MISS  CLOCK INSERTION: MISS: insertion 728.6 ps at slow (limit 595),
        skew 122.1 ps at slow (limit 100), skew 116.1 ps at fast (limit 100)

Flat timing at SS in func (every tile linked to its routed netlist and
SPEF): setup -108.6 ps; the load bus from the dispatcher to tile 7 -78.2
ps; crossbar responses +125.0 ps, requests +128.6 ps; merge +36.6 ps setup
and +4.0 ps hold. The top's registers see the clock between 606.5 and
721.8 ps; the tiles' registers between 633.8 and 728.6 ps: the latest register of
tiles 0 to 7 at 660 to 668 ps, of tiles 8 to 11 at 685 to 698 ps and of
tiles 12 to 15 at 723 to 729 ps, since the routed H-tree is not balanced
as its estimate was.

Not checked in this run
-----------------------

Timing repair after routing (no ECO stage was run), and a second routing
pass with the fixes these reports call for.
