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
   * - ``make own-checks``
     - all of the above, one verdict line each

2 Bad Inputs
============

Each was seen to fail on a bad input (``make check-bad-inputs`` keeps the
quick cases), as were the model's self-test and vector check, the floorplan
check, the schedule generator's ``--check`` and the CI tally script. The
tile testbench's step latency check fails on a fault that the tile's
sign-off plants (section 4). The four-state check has two bad inputs. One removes the reset of the candidate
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

The tile testbench holds every step that it times to the specification's
cap of 20 cycles (section 4.3). The cap is a constant of the bench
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
limits hold both to 20. Only the runs with late stubs reach 20.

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
but ``+test=lone`` failed with ``no step latency measured``.
