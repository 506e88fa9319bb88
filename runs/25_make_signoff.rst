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
top-eco-1       08:41      stopped     stopped by the end of the session
==============  =========  ==========  =========================================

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

The first ECO pass (``r22i``) had just started when the work of the day
ended, which stops every run. An ECO stage that is stopped starts again
from its source database (``make top-eco`` copies ``6_final.odb`` anew),
so it loses nothing but its own time. Three ECO passes, the threshold
swaps, the block's sign-off and the own checks remain: about six hours
by the earlier runs, if the build folder is kept.

Memory: the tile's sign-off (7.5 minutes) ran beside the block's
synthesis and placement with at most 15.7 GB in use on the machine; the
block's detailed route alone peaked at 21.5 GB.

Landing checks on the new machine
---------------------------------

``.ci/run`` on a clean clone of commit a939bac with an empty HOME: 6 of 6
checks passed (model 16 s, RTL checks 69 s, function 575 s, tile placement
1,039 s, early tile 71 s, early block 93 s).
