make signoff from an empty build folder
=======================================

The build folder of every earlier run was lost before this run: the
machine was replaced by a fresh one (Debian 13, 15 cores, 47 GB, OpenROAD
26Q2, Yosys 0.69, OpenSTA 3.1.0, Verilator 5.046, ``signoff`` 1.6d), so the
databases of t17, r22 to r22iw and their sign-off folders no longer exist.
The records and excerpts of runs 17 to 24 stand as committed; the layouts
that they describe must be made again, and ``make signoff`` is the command
that makes them.

Two stages run side by side
---------------------------

``make signoff`` now starts the tile's recorded sign-off in the background
as soon as the tile's layout has passed, beside the block's layout, which
does not read it, and starts the own checks in the background beside the
block's sign-off, which waits for the tile's (it reads the tile's report).
``scripts/ci/run_checks.sh`` runs a check whose name ends in ``&`` in the
background and reports it when a later check named ``wait`` runs, or at
the end; it was tried on a list of short commands with a failing one in
the background, which it reported as failed with its own time. The stages
and their digests are unchanged, so the stamps of earlier passes would
still be valid. The change takes about two hours off the command.

The run
-------

``make signoff`` was started at 03:10 on 2026-12-27 in the checkout at
commit a939bac with an empty build folder (log in
``build/signoff-logs``).

==============  =========  ==========  =========================================
Stage           Started    Time        Result
==============  =========  ==========  =========================================
tile-layout     03:10      1:23:22     PASS; the figures compared equal run 17
signoff-tile    04:34      0:07:31     PASS, 27 checks (background)
top-layout      04:34      4:03:32     PASS (r22 routed, final report, GDS)
top-eco-1       08:41      stopped     stopped by the end of the first day
top-eco-1       09:19      2:06:19     PASS (r22i; second day, from its source)
top-eco-2       11:24      1:54:58     PASS (r22ie)
top-eco-3       13:19      1:28:21     PASS (r22if; 14 threads)
top-eco-vt      14:48      0:10:31     PASS (r22iw)
signoff-top     14:59      stopped     stopped by the end of the second day
==============  =========  ==========  =========================================

The second day's command was started at 09:19 on 2026-12-27 at commit
9bbfbde on the same build folder; the tile stages and the block's layout
stage were up to date by their stamps and did not run again.

The tile stage took 83 minutes, against 49 in the clean clone of run 23,
because the landing checks and two bench runs shared the cores with it. It
gave run 17's figures to the last printed digit:

==============================  ==================  ==================
Figure                          run 17              this run
==============================  ==================  ==================
hold buffers after the tree     4,385               4,385
hold buffers at global route    174                 174
final setup, slow               22.9 ps             22.94 ps
slow view max_clock_tree_path   150.339 ps          150.33907 ps
==============================  ==================  ==================

The tile's recorded sign-off gave **SIGNOFF PASS kf_tile, 27 checks**
(``lock`` applies here, in the project's own checkout), and left
``runs/signoff.csv`` unchanged: each of its 13 figures equals run 17's
record. Right after it, ``signoff run signoff/kf_tile.toml -D variant=t17
--release --out build/signoff-tile-t17-release -j 4`` on the same build at
commit 21d5259 gave **SIGNOFF PASS kf_tile, 28 checks**, its record check
15 of 15 within 2% of the record (18 minutes;
runs/excerpts/25_signoff_tile.txt).

The block's layout
------------------

The block stage (``make top-final TOP_VARIANT=r22``) gave run 21's and
run 22's figures exactly up to global route: 3,206 hold buffers after the
tree with setup -54.85 ps and hold +9.91 ps there, and at global route
1,610 hold buffers, setup -24.17 ps and hold +5.67 ps (run 22: 1,610,
-24.2 ps and +5.7 ps). Its detailed route then differs from run 22's:
31,041 violations after the first iteration against 31,051. The flow
routes the block at eight threads (``TOP_LAYOUT_ORFS`` in flow/top.mk, as
since the block flow began), while run 22's route ran at ten, and the
detailed router's result depends on its thread count. So from the
detailed route on, ``make signoff`` builds a block that is not the
recorded r22, and its ECO passes differ too: they run the ECO script as it
stands now, which has grown since r22i, r22ie and r22if were made (the
slew step's sizing ladder gained BUFx4 and BUFx12 after commit b7c7eab,
for one). The recorded r22iw is therefore not rebuilt bit for bit by
``make signoff``; the build that ``make signoff`` makes is judged by its
own sign-off run and own checks, whose figures will replace the recorded
ones once it has run through.

The detailed route ended with no violation after its eighth optimization
iteration (31,041, 5,752, 3,545, 142, 36, 22, 15, 15, 0), in 2:54:14 at
eight threads with a peak of 21.5 GB; run 22's needed 49 iterations in
1:52:07 at ten threads. The flow's final report is close to run 22's:

==============================  ===================  ===================
Figure, routed                  run 22               this run
==============================  ===================  ===================
setup, SS                       -63.0 ps             -63.5 ps
setup TNS, SS                   -745.4 ps            -753.2 ps
hold, SS                        -36.1 ps             -36.1 ps
hold, FF                        -42.6 ps             -41.4 ps
==============================  ===================  ===================

The first ECO pass (``r22i``) had just started when the work of the
first day ended, which stops every run; it started again from its source
database on the second day.

The ECO passes
--------------

The passes run today's ECO script on this build's own route, so their
figures are compared with the recorded passes of runs 22i to 22if only
as a guide (flow final report, worst corner for hold):

==================  ===========  ===========  ===========  ===========
Figure              r22i rec.    r22i here    r22ie rec.   r22ie here
==================  ===========  ===========  ===========  ===========
cells / nets        ..           689 / 1,383  229 / 463    290 / 584
setup, SS           -47.3 ps     -46.59 ps    -30.5 ps     -31.27 ps
setup TNS, SS       -68.7 ps     -70.87 ps    -35.8 ps     -40.22 ps
hold, worst corner  -10.6 ps     -10.37 ps    +1.7 ps      -7.21 ps FF
route time          1:21:04      1:43:31      1:10:09      1:36:03
==================  ===========  ===========  ===========  ===========

(rec.: the recorded pass; threads 12 in all four; "..": not in the
record.) The first pass ended close to the recorded one. The second left a
hold miss that the recorded one did not: ``scan_in[9]`` into tile 9's
``scan_in[0]``, -7.21 ps at FF, a path of one input buffer (``input237``,
BUFx2 in SLVT) and 21.5 ps of wire into the tile's pin. The third pass
started on it with -5.6 ps at FF in the routed extraction; its hold repair
(``repair_timing -hold``, 19 buffers) read the path as met in its own view
(+3.8 ps), but the extraction read again after the repair still gave
-5.6 ps, and ``6_0_eco_placed.odb`` shows no buffer on that path (read in
OpenSTA on a copy). The third pass therefore cannot close it.

The threshold-swap stage has not run yet, so it was given a hold step
(commit 62f589c): after the setup swaps, the data-path cells of every hold
path under 4 ps go to their next slower twin of the same outline (SLVT to
LVT, LVT to RVT), one step a round, and a swap is undone where the setup
slack at the cell falls under the largest setup margin (90 ps with the
settings of make signoff). Both steps now take only the data part of a
path: the path's pins run from its endpoint back to the clock's source,
and the launch clock's buffers behind the startpoint were candidates
before, kept out only by their slack. Tried on a copy of the third pass's
placed repair with its extraction (2 threads, the settings of make
signoff): the setup swaps were the same four cells as without the change,
and the hold step took ``input237`` to LVT and then RVT and a stub-write
buffer to RVT, hold at FF from -5.6 to +4.7 ps, with setup at the swapped
cells 95.6 ps and more and no slew or capacitance violator. A first
version that took the pins after the startpoint (the clock's part) swapped
seven clock delay buffers in that trial; the order was then read from
OpenSTA's path (endpoint first) and the version committed takes the data
part.

The third pass (``r22if``; 24 cells and 49 nets against the record's 28
and 53) routed with no violation after 8 iterations in 1:05:07 at 14
threads (commit 0d09e30 raised it from 8, since it runs alone on the 15
cores; the record's took 1:17:43 at 8). Its final report: setup -25.58 ps
and TNS -25.58 ps at SS (the record: -25.8 and -25.8 ps), and hold -7.17
ps at FF on the same ``scan_in[9]`` path (the record: +1.7 ps), which the
threshold-swap stage is now to close. The flow's final report reads that
path 1.6 ps worse than the ECO's view (-5.6 ps).

The threshold-swap stage (``r22iw``, the stage's own settings) swapped
seven cells to SLVT for setup (-25.6 to +10.6 ps at SS in its view; the
tiles' ``load_data`` pins to +90.6 ps against their 90 ps margin) and then,
for hold, ``input237`` from SLVT to LVT and to RVT and a stub-write buffer
(``place23314``) from LVT to RVT: hold at FF from -5.7 to +4.6 ps in its
view, with setup at the three swapped cells 95.4 ps and more and no slew or
capacitance violator. Its final report: setup +10.63 ps and TNS 0 at SS,
hold +3.14 ps at FF on ``scan_in[9]``. No cell moved and no wire was
routed. The block's sign-off and the own checks had just started when the
second day's work ended; they start again when the command is run again.

Memory: the tile's sign-off (7.5 minutes) ran beside the block's
synthesis and placement with at most 15.7 GB in use on the machine; the
block's detailed route alone peaked at 21.5 GB.

Third start on another machine
------------------------------

Before the third day's work the machine was replaced again, and the build
folder with the stages above was lost. ``make signoff`` was started at
21:28 on 2026-12-27 at commit cbe2215 with an empty build folder; while it
ran, commits that touch no layout stage's inputs were added (the step
bound and floorplan rules of runs/26_step_bound_and_floorplan_rules.rst
and document fixes), so the tile's sign-off stage ran on commit d47cedf.

==============  =========  ==========  =========================================
Stage           Started    Time        Result
==============  =========  ==========  =========================================
tile-layout     21:28      1:41:15     PASS; the figures compared equal run 17
signoff-tile    23:09      0:10        PASS, 28 checks (background)
top-layout      23:09      stopped     stopped in detailed route at the day's end
==============  =========  ==========  =========================================

The tile stage gave run 17's figures again (4,385 hold buffers after the
tree, 174 at global route, final setup +22.94 ps at the slow corner). Its
recorded sign-off gave **SIGNOFF PASS kf_tile, 28 checks**, now with
``bench_max_step_latency_cycles`` 20 (at most 20) and the planted step
fault caught twice, and left runs/signoff.csv unchanged
(runs/excerpts/26_signoff_tile.txt). The block stage gave the second day's
figures up to global route exactly: 3,206 hold buffers after the tree,
1,610 at global route, setup -24.17 ps and hold +5.67 ps there. The
detailed route's first pass ended with 31,041 violations after 1:10:48 at
eight threads, as on the second day, and the stage was stopped in the
router's optimization iterations when the day's work ended. A stopped stage
keeps its folders, so the next ``make signoff`` on the same build folder
starts the block at its detailed route, from the global route's database.

``.ci/run`` on a clean clone with an empty HOME, beside the block's
detailed route: at commit 0d9704d 8 of 8 checks passed in 39.6 minutes
(model 29 s, RTL checks 341 s, function 596 s with the tile's faults, tile
placement 1,153 s, early tile 85 s, early block 99 s, the block's early
floorplan rules 11 s and their bad inputs 55 s), and at commit 1e1c6d9,
after the bench's floor on late steps, 8 of 8 in 38.2 minutes.

Landing checks on the new machine
---------------------------------

``.ci/run`` on a clean clone of commit a939bac with an empty HOME: 6 of 6
checks passed (model 16 s, RTL checks 69 s, function 575 s, tile placement
1,039 s, early tile 71 s, early block 93 s).
