Step bound and block floorplan rules
====================================

Two requirements were measured or scripted but held by no check that could
fail. The tile testbench printed each run's worst step as ``FIGURE
step_latency_cycles`` and compared it with nothing, and sign-off's goal
read the workload run, which has no late stub and prints 15. The block's
floorplan rules in ``check_floorplan.tcl`` ran only on the tile (``make
tile-check``), and the block's pin sides and clock corner were in no rule.
The RTL, the constraints and the layout are unchanged by this work.

Step bound
----------

The specification's limits now also hold ``bench_max_step_latency_cycles``,
the worst step over every run, to 20. The tile testbench fails a timed step
over 20 cycles (``STEP_LIMIT``, a constant of the bench) and a run that
times no step. Sign-off plants one fault for it, tests/cases/
tile_issue_late.patch, in which the tile control issues a held stub only
once ``held`` has been set for two cycles. On a copy with that patch and
the old bench, ``+test=delayed`` and ``+test=late`` printed 22 and ended in
BENCH PASS; with the new bench both fail:

::

    BENCH FAIL cycle 404: context 1 step 3: 22 cycles from stub to write-back, over 20
    BENCH FAIL cycle 1082: context 2 step 1: 22 cycles from stub to write-back, over 20

``make signoff-function-tile`` (the landing checks' function step) now runs
the faults check as well; with two threads the tile's design, bench,
coverage and mutants took 289 s, and 310 s with the faults. Mutants are
unchanged (28 of 30 and 20 of 20). The tile's recorded sign-off in ``make
signoff`` at commit d47cedf gave **SIGNOFF PASS kf_tile, 28 checks**, with
``bench_max_step_latency_cycles`` 20 (at most 20) and both faults caught
(runs/excerpts/26_signoff_tile.txt).

The bench times a step only at the pins, from the request that follows its
issue, and only when nothing can have held that request, so it sees a
sample of the steps (672 of 1,002 stubs in the workload run, 4 of 288 in
the credit run). This is listed in signoff/pending (``step_latency_sample``).
The two runs with late stubs, the only ones that reach 20, must each time
at least 20 late steps (they time 61 and 62); a copy of the bench that
times only on-time steps fails both with ``only 0 late steps could be
timed``.

Block floorplan rules
---------------------

``check_floorplan.tcl`` gained three block rules: every ``candidate_*`` and
``stub_*`` pin on the west edge (``pin_west``), every ``result_*`` pin on the
east edge (``pin_east``), and ``clk`` on the south or west edge within the
west edge strip of 10 um from the southwest corner (``pin_clock_corner``).
``pin_layers`` also fails on a signal pin without a shape. The landing
checks run the block's rules on a floorplan that the flow's own scripts
(``top_floorplan.tcl``, ``top_pins.tcl``, ``top_macros.tcl``) build from
the early netlist, with an abstract of the placed tile; the rules on scan
and placed cells are reported as not judged there. ``make own-checks``,
and so ``make signoff``, runs every rule on the block's final database.

The early floorplan was compared once with the flow's own
``2_2_floorplan_macro.odb`` of r22: die, core, routing layer limit, all 489
pin shapes and all 25 macro placements were equal. On the placed r22 of
this session's ``make signoff`` build (``3_place.odb``, read through
``make check-floorplan-top``) all 31 rules passed:

::

    PASS  pin_west: 323 candidate and stub pins, 0 off the west edge
    PASS  pin_east: 130 result pins, 0 off the east edge
    PASS  pin_clock_corner: clk on M7 at 5.008 um east and 0.120 um north of the southwest corner, on the south or west edge within 10.0 um allowed
    PASS  tile_orientation: 0 tiles not fixed in their row's orientation
    PASS  bank_orientation: 8 banks, 0 pairs not facing
    FLOORPLAN TOP: PASS: 31 rules pass, 0 not judged

Each rule was seen to fail on a bad input, a copy of the flow scripts
edited by sed, in ``make check-bad-inputs-floorplan`` (landing checks):

==========================================  ====================  ==================================
Bad input                                   Rule                  Line
==========================================  ====================  ==================================
results on the west edge                    ``pin_east``          130 off the east edge
west ports on the east edge                 ``pin_west``          323 off the west edge
clock at the southeast corner               ``pin_clock_corner``  clk 745.104 um east
every second edge pin on M8                 ``pin_layers``        228 signal pins above M7
north tile row numbered east to west        ``tile_rows``         row 0 not numbered west to east
south tile row upright                      ``tile_orientation``  8 tiles not in their orientation
west bank of each pair upright              ``bank_orientation``  4 pairs not facing
==========================================  ====================  ==================================

A missing netlist and a pin script that stops on a Tcl error fail too. The
early check takes 13 s and its bad inputs 61 s, one thread each.

Not checked: at the floorplan stage the rules judge the flow's scripts, not
the flow's own floorplan database; the keep-out blockages, the rows cut
around the macros, the clock entry rows and the power grid are in no rule;
the sides of ``rst_n``, ``test_mode``, ``scan_en`` and the scan ports are not
checked. The bad input of ``make check-floorplan-top`` with the tile's
database in place of the block's was run by hand (14 rules fail), not
through ``make check-bad-inputs``, which needs the final databases.
