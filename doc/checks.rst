======================
Project Checks
======================

The machine's ``signoff`` command judges the design. The checks below
cover what it does not measure. Each prints one verdict line, and
``make own-checks`` runs them all.

1 Checks
========

The table lists each check and what it reads.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it checks
   * - ``make check-flat-timing``
     - timing across the hierarchy in sta, every tile linked to the tile's routed netlist and parasitics, both corners and modes; an unconstrained endpoint fails it, except in func mode those in the fanout of ``scan_in``, whose paths the func SDC cuts (16 SI pins, counted in each session's log)
   * - ``make check-clock-insertion``
     - insertion delay and skew per tile and over all tiles from the flat clock arrivals
   * - ``make check-slvt-tile``, ``make check-slvt-all``
     - SLVT share of the tile and of all cells
   * - ``make check-utilization``, ``make check-channels``
     - tile utilization, channel widths of the block
   * - ``make check-scan-shift``
     - a pattern shifted through every chain of both levels at gate level (Verilator)
   * - ``make check-four-state``
     - from an all-unknown start, 805 control registers read by name known from the ninth edge of a 32-cycle reset, and ``candidate_ready``, ``result_valid`` and every offered result word known from its end, through coefficient, stub and candidate traffic with result back-pressure (Icarus, about 40 s)
   * - ``make check-shift-sync``
     - proof that with test_mode at 1 the reset synchronizer's output equals rst_n for every state of its flip-flops (the shift SDC's one exception inside the clock)
   * - ``make check-scan-in-func``
     - on the routed netlists of both levels, that each ``scan_in`` bit reaches through buffers and inverters only the SI pins of scan flip-flops whose SE comes from ``scan_en`` through buffers, and that the functional SDC holds ``scan_en`` at 0 (the functional SDC's one exception inside the clock, constraints/kf_refit_func_scan.sdc)
   * - ``make check-proofs``
     - bounded proof (SymbiYosys, 12 cycles after reset) that every crossbar read granted with a realignment or a stale reference is flagged overwritten at its fill (review finding P2)
   * - ``make check-random-start``
     - both testbenches built again with ``-fno-inline`` and run from random register values, every reset run at seeds 1 to 8 and every other run at seed 1 (Verilator, about 3 min), see section 3; part of ``make own-checks`` and of the landing checks (``make ci``)
   * - ``make check-floorplan-top``
     - the block's floorplan rules of scripts/flow/check_floorplan.tcl on its final database, every rule, see section 5
   * - ``make check-floorplan-early-top``
     - the same rules on a floorplan that the flow's own scripts build from the early netlist, those on scan and placed cells not judged, see section 5; part of the landing checks, not of ``make own-checks``
   * - ``make own-checks``
     - all of the above, one verdict line each

2 Bad Inputs
============

Each was seen to fail on a bad input (``make check-bad-inputs`` keeps the
quick cases), as were the model's self-test and vector check, the floorplan
check, the schedule generator's ``--check`` and the CI tally script. The
tile testbench's step latency check fails on a fault that the tile's
sign-off plants (section 4), and the block's floorplan rules have bad inputs
of their own, which the landing checks run (section 5). The four-state
check has two bad inputs. One removes the reset of the candidate
skid buffer's second entry and runs with the port checks alone
(``+ports_only``). A bench that leaves the block idle passes it, because the
ring never becomes ready and ``candidate_ready`` stays low. The other
removes the reset of the load stages' ``load_valid_q``, whose unknown value
never reaches a port, because the simulator's four-state rules drop it: an
``if`` on an unknown condition takes its else branch, and a write to an
unknown index writes nothing. The bench therefore also reads 805 control
registers by name. These are every register that the RTL resets, in the top,
the 16 stub buffers, the 8 merge stages and all tiles, and the reset path
and the two gated port valids. Each must be known from the ninth edge of the
reset, when the reset has reached every flip-flop (synchronizer 3 cycles,
pipeline and tile edge 5, one edge in reset), to the end of the traffic. The
reset lines are themselves unknown in the first edges, and the units then
run their else branches, so the reset registers are set unknown again one
edge before that point. With each of the 76 reset assignments in rtl/
removed in turn, the check fails on 75, against 30 without the list. The one
left is the arming mark of the step engine's grid assertion, which is not
synthesized. The check still passes a missing reset on a register that is
not in the list: data words, the fields that a valid bit qualifies, the
crossbar's stale bits, which are written with each table entry, and the stub
buffer's release order, which each release writes before two tracks can be
late together. It covers the reset at power-up only, not a reset in mid-
traffic, which ``kf_refit_tb +test=reset`` covers in two states.
``scan_out`` is not sampled, because the RTL ties it off. The scan-input
proof runs the functional SDC files in tclsh and has six bad inputs, each
seen to fail: the block netlist with ``scan_in[8]`` also driving a logic
input (``_37115_/D``, an OR4 in r22iw), the tile netlist with every SE pin
tied to 1, the tile netlist with a buffer on ``scan_in[0]`` connected by
position, the shift SDC in place of the functional one, the functional SDC
with its case analysis in the flow's branch, and the exception widened to
``stub_valid``. The flat check's test of the endpoints in ``scan_in``'s
fanout was seen to fail by hand, on the block netlist with ``scan_in[8]``
also driving a logic input (runs/24_scan_in_exception.rst). The shift-mode
flat sessions hold ``scan_en`` at the scan flip-flops' SE pins, not at the
port, because OpenSTA passes no clock through a clock gate whose SE is held
constant.

Without variants on its command line, ``make own-checks`` runs on the
release build, the block r22iw with the tile t17 (``TOP_VARIANT=r22iw`` and
``TILE_VARIANT=t17``). Its figures for that build are in
runs/excerpts/22iw_own_checks.txt and runs/excerpts/24_own_checks.txt. A
check target run alone still defaults to ``TOP_VARIANT=base`` and
``TILE_VARIANT=m6``, so both variants must be given to run it on the
release build.

3 Random Start
==============

The reset runs of both testbenches (``+test=reset`` in designs/kf_tile.json
and designs/kf_refit.json) must pass from any start state. ``make
check-random-start`` builds both benches through tb/bench.mk, from the same
sources and with the same flags plus ``-fno-inline``, and runs them with
``+verilator+rand+reset+2 +verilator+seed+S`` and ``+period_ns=1.0``. Each
reset run is repeated at seeds 1 to ``RANDOM_START_SEEDS`` (8), and every
other run is made once at seed 1. A run passes as in bench.mk, when its last
line is BENCH PASS. ``RANDOM_START_RTL`` can name a modified copy of rtl/,
and ``RANDOM_START_LEVELS`` and ``RANDOM_START_TESTS`` narrow the runs.

The extra flag works around Verilator 5.046, which starts a register at zero,
whatever ``+verilator+rand+reset`` asks, when it folds the register into a
variable of its own while inlining a module. The benches of bench.mk
therefore start the tile contexts, the multiply-add results and the stub
SRAM read ports at zero. With ``-fno-inline`` every module keeps its own
variables, and each of them is set from the seed.

The check also shows that the start is random, without a change to the
benches. scripts/checks/random_start_probe.sv is bound (``bind``) into the
tile control, the tile contexts and the multiply-add units, and in the block
also into the candidate skid buffer and the stub SRAMs. It prints their
registers 0.1 ns into the run, before the first clock edge. Each register
must take more than one value over its copies and seeds, and the eight seeds
of a reset run must give eight different starts. The probe only reads.
Built without ``-fno-inline`` and with the probe bound in the same way, the
block still prints every copy of eight of its eleven registers at zero
(``state``, ``tag``, ``status``, ``cluster_phi``, ``held_stub``, ``result``,
``clipped`` and the SRAM ``rd_out``), and only ``active``, ``older`` and the
skid buffer's valid flags vary.

The table gives the figures of the run on commit d2218c8, with four build
threads.

.. list-table::
   :header-rows: 1
   :widths: 16 22 30 16 16

   * - Level
     - Runs
     - Registers sampled (copies)
     - Build
     - Run time
   * - tile
     - 22 (16 reset)
     - 9 (34)
     - 18 s
     - 2 s
   * - block
     - 26 (16 reset)
     - 11 (553)
     - 108 s
     - 26 s

The target took 2 min 38 s and ended with ``RANDOM START: PASS: 48 runs pass
(tile 22, top 26), 587 sampled registers start random, build 126 s, runs
28 s, reset runs at seeds 1 to 8 and the rest at seed 1``.

``make check-bad-inputs-rtl`` holds two bad inputs of this check, each run on
the tile's two reset runs at seeds 1 and 2. The first removes the reset of
the tile control's ``pending`` flags (kf_tile_control.sv), which mark a
track that still owes a stub request. From a zero start the flags are clear
anyway, and all 20 runs of ``make bench-tile`` and ``make bench-top`` pass
on that copy. From a random start a flag set at power-up sends a request for
an empty context at cycle 34 (``request for context 2, which holds no
track``), and the full check fails 18 of the 22 tile runs and 18 of the 26
block runs, the latter stopped by the port assertion of
tb/kf_tile_port_check.sv. The second builds the tile bench without
``-fno-inline``. Its runs pass, and the probe finds seven of the nine tile
registers at one value in every copy and seed. Each case takes about 25 s,
and the whole target took 68 s.

The probe samples five kinds of module, and the other registers are taken
to start random because ``-fno-inline`` keeps every module whole. The check
is part of ``make own-checks`` and of the landing checks (``make ci``, step
rtl-checks), which also run its two bad inputs through ``make
check-bad-inputs-rtl``.

4 Step Latency
==============

The tile testbench holds every step that it times to the cap of 20 cycles of
specification section 4.3. The cap is a constant of the bench
(``STEP_LIMIT``) and is not taken as L + II - 1 from the RTL's package, so
that a schedule with a longer L or II fails instead of moving the bound.

Steps are timed at the pins. The request for stub k + 1 leaves the tile one
cycle after step k issues, so the latency of step k is the wait from its
stub in the tile's port register to that issue, plus L. A step is timed
only when nothing can have delayed its request, which means that the
request credits did not run out after its stub arrived, that no request
left in the cycle before and that no header beat came near the issue.
Step 6 has no request after it and is timed only in ``+test=lone``, where
step 7 follows it by exactly L + 1 cycles and the result gives its issue.
A step over the cap is a BENCH FAIL that names the context, the step and
its cycles. A run that times no step fails as well.

Each run prints its worst step as ``FIGURE step_latency_cycles``. Sign-off
reads the workload run's figure as ``bench_step_latency_cycles`` and the
worst over all runs as ``bench_max_step_latency_cycles``, and the tile's
limits hold both to 20. Only the runs with late stubs reach 20, so
``+test=delayed`` and ``+test=late`` each fail unless they time at least 20
late steps (``LATE_STEPS_MIN``); they time 61 and 62.

The table gives the steps timed in each run on commit 5b8e174, against the
stubs sent, with the worst step.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Run
     - Stubs sent
     - Steps timed
     - Worst step (cycles)
   * - ``+test=workload``
     - 1,002
     - 672
     - 15
   * - ``+test=lone``
     - 72
     - 72
     - 15
   * - ``+test=delayed +seed=3``
     - 1,002
     - 680
     - 20
   * - ``+test=late +seed=4``
     - 384
     - 281
     - 20
   * - ``+test=credits +seed=5``
     - 288
     - 4
     - 17
   * - ``+test=reset +seed=6``
     - 274
     - 212
     - 15
   * - ``+test=reset +seed=7``
     - 276
     - 212
     - 15
   * - ``+test=order +seed=8``
     - 192
     - 70
     - 15

The check therefore sees a sample of the steps. A step whose request waits
for a credit is not timed, and step 6 is timed in the lone run alone. A
fault that delays only those steps is not caught here.

The tile's sign-off configuration plants one fault for this check,
tests/cases/tile_issue_late.patch. In it the tile control issues a held
stub only once ``held`` has been set for two cycles, as a register in front
of the issue decision would. A stub that reaches the port register one
cycle before its moved slot then misses that slot and waits one more grid
step, and its step takes 22 cycles. The faults check runs it once against
``+test=delayed +seed=3`` and once against ``+test=late +seed=4``, and both
fail (``BENCH FAIL cycle 404: context 1 step 3: 22 cycles from stub to
write-back, over 20``, and step 1 of context 2 in cycle 1082). The other
runs pass on that copy, with a worst step of 20 in ``+test=credits`` and 15
in the rest. ``make signoff-function-tile``, and with it the landing checks,
runs the faults check beside the bench, which added 21 s to the tile's 289 s
with two threads. The test that a run times a step was seen to fail by hand,
on a copy of the bench that times no step from a request, where every run
but ``+test=lone`` failed with ``no step latency measured``. The floor on
late steps was seen to fail by hand on a copy of the bench that times only
on-time steps, where both runs failed with ``only 0 late steps could be
timed``.

5 Block Floorplan
=================

scripts/flow/check_floorplan.tcl holds both levels to the floorplan of the
specification. The tile's rules run in ``make tile-check`` on the placed
tile. The block's rules run at two stages: in the landing checks on a
floorplan that the flow's own scripts build from the early netlist, and in
``make own-checks``, and so in ``make signoff``, on the block's final
database. Each rule prints one PASS, FAIL or NOT JUDGED line.

The table lists the block's rules and the stage at which each is judged.

.. list-table::
   :header-rows: 1
   :widths: 22 54 12 12

   * - Rule
     - What it holds
     - Floorplan
     - Final
   * - ``design``
     - the database holds kf_refit
     - judged
     - judged
   * - ``routing_layer_setting``
     - the flow's ``MAX_ROUTING_LAYER`` is the top layer of signoff/kf_refit.limits.toml (M7)
     - judged
     - judged
   * - ``routing_layer_database``
     - the database routes up to that layer
     - judged
     - judged
   * - ``pin_layers``
     - every signal pin has a shape, and none lies above M7
     - judged
     - judged
   * - ``pin_west``
     - every ``candidate_*`` and ``stub_*`` pin lies on the die's west edge (323 pins)
     - judged
     - judged
   * - ``pin_east``
     - every ``result_*`` pin lies on the east edge (130 pins)
     - judged
     - judged
   * - ``pin_clock_corner``
     - ``clk`` lies on the south or west edge, its centre at most 10 um from the southwest corner, the width of the west edge strip (``top_plan(edge_x)`` in top_geometry.tcl)
     - judged
     - judged
   * - ``tile_count``
     - 16 kf_tile instances
     - judged
     - judged
   * - ``tile_orientation``
     - u_tile_00 to u_tile_07 fixed in R0, u_tile_08 to u_tile_15 in MX
     - judged
     - judged
   * - ``tile_rows``
     - two aligned rows, each numbered west to east, u_tile_00 to u_tile_07 the north one
     - judged
     - judged
   * - ``bank_orientation``
     - the eight stub banks in pairs from the west, west bank MY and east bank R0, so that each pair's pins face a shared channel
     - judged
     - judged
   * - ``scan_cells``, ``scan_chain_0`` to ``scan_chain_15``, ``scan_coverage``, ``scan_enable``
     - scan flip-flops only, outside ``SCAN_EXCLUDE``, each on the chain from ``scan_in[i]`` to ``scan_out[i]`` through tile i, with SE from ``scan_en``
     - not judged
     - judged
   * - ``keepout_macros``
     - no standard cell inside a macro's halo (``MACRO_PLACE_HALO``, 2 um)
     - not judged
     - judged

``make check-floorplan-early-top`` runs scripts/checks/floorplan_early.tcl
through ORFS on flow/kf_refit/config.mk, so that the flow's own settings
apply. The script reads the tech, cell, SRAM and tile LEFs that the config
lists and links build/early/kf_refit_synth.v (``make early-top``). It then
takes the flow's floorplan steps in the flow's order: top_floorplan.tcl,
the die and core, the tracks, the routing layers, top_pins.tcl and then
top_macros.tcl. It writes build/checks/floorplan/kf_refit_early.odb and
runs the check on it with ``CHECK_STAGE=floorplan``. No routed tile exists
in CI, so the tile's abstract is written from CI's placed tile
(m6/3_place.odb) by ``write_abstract_lef``. The tile's outline and pins are
fixed at its floorplan, so this abstract has the size and all 456 pins of
the routed tile's view (t17). The block is built at 750.114 x 349.110 um,
the outline of the specification, and its die, core, routing layer limit,
489 pin shapes and 25 macro placements equal those of the flow's own
2_2_floorplan_macro.odb of the block r22. The scan flip-flops are swapped
in after the floorplan and the chains are stitched after global placement,
and no standard cell is placed yet, so the scan rules and
``keepout_macros`` print NOT JUDGED. Note that on an unplaced block
``keepout_macros`` would pass, because every cell then sits at the origin.

The target passes when every rule of ``FLOORPLAN_RULES`` prints PASS and
the script reaches its own verdict. It fails with a FAIL line on a missing
input, a script that stops and a log without a complete verdict.
``FLOORPLAN_SCRIPTS`` names the folder of flow scripts to build from, while
the check is always the project's own. ``make check-floorplan-top`` runs
every rule, through the same config, on ``BLOCK_ODB`` (by default the final
database of ``TOP_VARIANT``, r22iw in ``make signoff``), and a tile database
in its place fails it (``make check-bad-inputs``). On the placed block of
r22 (3_place.odb of make signoff's block stage) all 31 rules passed in
31 s, with 13,710 scan flip-flops on the 16 chains (856 or 857 each).

``make check-bad-inputs-floorplan`` runs the early check on copies of
scripts/flow in build/checks/bad/floorplan, each with one script edited by
``sed``. A copy that ``cmp`` finds unchanged stops the target. Each case
must fail with the FAIL line of its rule, as the table shows.

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - Edit
     - Rule
     - FAIL line
   * - results placed at the west edge (top_pins.tcl)
     - ``pin_east``
     - 130 result pins, 130 off the east edge
   * - every west port placed at the east edge (top_pins.tcl)
     - ``pin_west``
     - 323 candidate and stub pins, 323 off the west edge
   * - clock at the southeast corner (top_pins.tcl)
     - ``pin_clock_corner``
     - clk on M7 at 745.104 um east and 0.120 um north of the southwest corner
   * - every second edge pin on M8 instead of M6 (top_pins.tcl)
     - ``pin_layers``
     - 228 signal pins above M7
   * - north tile row numbered east to west (top_geometry.tcl)
     - ``tile_rows``
     - row 0 not numbered west to east
   * - south tile row upright instead of mirrored (top_geometry.tcl)
     - ``tile_orientation``
     - 8 tiles not fixed in their row's orientation
   * - west bank of each pair upright (top_geometry.tcl)
     - ``bank_orientation``
     - 8 banks, 4 pairs not facing

Each case failed that one rule and no other. A missing early netlist and a
pin script that stops on a Tcl error fail as well. In the landing checks
the early check (step top-plan) took 13 s with the tile abstract and the
bad inputs (step top-plan-bad) 61 s, one OpenROAD thread each.

The floorplan stage judges the flow's scripts, not the flow's floorplan
database, and the tile abstract comes from the placed tile, not from the
routed views. The keep-out blockages, the rows that the flow cuts around
the macros and the power grid are not among the block's rules.
