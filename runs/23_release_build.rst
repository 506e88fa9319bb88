Threshold swaps on the routed block, and the build that is signed off
=====================================================================

This run takes r22if (run 22's routed block after three ECO passes,
``runs/22ie_top_eco_passes.rst``) to its last setup repair by threshold
swaps alone (``make top-eco-vt``, specification section 7.4), signs the
result off at both levels and runs the project's own checks on it. The
block variant is ``r22iw``; the tile is run 17's ``t17``.

Tile t17 rebuilt
----------------

A dry run of the new ``make signoff`` recipe (``make -n signoff``, commit
e1514ed before its fix) ran the recipe's ``run_checks.sh`` line for real,
since make runs a line that names ``$(MAKE)`` even under ``-n``. Its first
stage found no stamp and emptied the ``t17`` results, logs, reports and
views before its sub-make (itself a dry run) did nothing; the later stages
stopped on missing stamps without touching their folders, and the tile's
sign-off row that its recorded run had erased in ``runs/signoff.csv`` was
restored from git. The recipes now call make through ``SUBMAKE``, which make
does not run under ``-n``, and ``stage.sh`` leaves a folder alone that holds
results without a stamp of its own stage.

``t17`` was rebuilt as run 17 made it: run 12's synthesis, floorplan and
placement (variant ``m6``) copied in, then the tree, routing, final report,
GDS and the three Liberty views, one corner a session, with the tile flow
unchanged since commit 6fa1647 at four threads (``make tile-do-cts``,
``tile-do-route``, ``tile-do-finish``, ``tile-do-gds``, then the views'
sessions; 1:29 in all, detailed route 37:59). Every figure matches run 17's
record:

==============================  ==================  ==================
Figure                          run 17              rebuilt t17
==============================  ==================  ==================
hold buffers after the tree     4,385               4,385
after repair at the tree        +20.4 / +15.0 ps    +20.43 / +14.96 ps
hold buffers at global route    174                 174
final setup, slow               22.9 ps             22.9 ps
final hold, slow and fast       28.1 and 8.8 ps     28.1 and 8.8 ps
slow view max_clock_tree_path   150.3 ps            150.339 ps
==============================  ==================  ==================

``signoff run signoff/kf_tile.toml -D variant=t17 --release --out
build/signoff-tile-t17-release2 -j 4`` on the rebuilt tile
(``runs/excerpts/23_signoff_tile_release.txt``): **SIGNOFF PASS kf_tile, 28
passed**, and its ``record`` check found every figure equal to the
recorded run 17 (wire length 222,420 um, power 16.657 mW, setup +22.937 ps,
hold +6.331 ps).

r22iw: threshold swaps with a margin for the load bus
-----------------------------------------------------

r22iv (``runs/22ie_top_eco_passes.rst``) met setup in the block's view,
but r22if's flat timing had a second miss that the view does not see: the
load bus into tile 15, -8.65 ps flat where the view reads +64.1 ps. A probe
on r22iv read the view's slack into the tiles' ``load_data`` pins against
the flat figures of r22if:

=========================================  ==========  ==========
Endpoint                                   view        flat
=========================================  ==========  ==========
``u_tile_15/load_data[136]``               +64.1 ps    -8.65 ps
``u_tile_14/load_data[136]``               +89.2 ps    +23.28 ps
``u_tile_15/load_data[137]``               +108.5 ps   +32.26 ps
``u_tile_07/load_data[200]``               +112.2 ps   +39.47 ps
=========================================  ==========  ==========

The view is 66 to 76 ps early on these pins: the tile's Liberty gives 60.4 ps
of setup at ``load_data[136]`` for an input slew of 281.5 ps, while flat
timing carries that slew through the tile's wire and five hold buffers to
the register (331 ps from the top's last buffer to the D pin). The stage
therefore takes a margin of its own for these endpoints,
``ECO_VT_ENDPOINTS="u_tile_*/load_data* 90"`` (commit 60194e3), and a hold
margin of 20 ps for every swap. It runs from r22if, so that one stage makes
the whole repair:

    make top-eco-vt TOP_VARIANT=r22if VT_VARIANT=r22iw TILE_VARIANT=t17
      ECO_CORES=3 ECO_VT_MARGIN=10 ECO_HOLD_MARGIN=20
      ECO_VT_ENDPOINTS="u_tile_*/load_data* 90"

Six cells went to SLVT: r22iv's four, and ``place18864`` (BUFx5) and
``place18865`` (BUFx6f) on the load bus to tile 15, whose view rose from
+64.1 to +90.2 ps. No swap was undone; the hold slack at the six cells'
pins is 121 to 308 ps. The final report and GDS took 17 minutes; setup
+11.3 ps at SS, hold as r22if's.

Whole sign-off of r22iw
-----------------------

The first whole run (``signoff run signoff/kf_refit.toml -D variant=r22iw
-D tile_variant=t17 --record --out build/signoff-top-r22iw -j 8``, at commit
60194e3, 62 min; ``runs/excerpts/22iw_signoff_top_first.txt``) passed 28
checks and failed ``levels``: "kf_tile: no run of its own has judged this
GDS". The block's configuration reads the tile's run from
``build/signoff-tile-t17``, which then held the failed run of the dry-run
accident, and with no tile run its power and IR drop counted no tile
(82.7 mW, 0.77% drop) and were recorded so. The tile's whole run was made
again there (``--release``, SIGNOFF PASS, 28 checks), and a second block
run that had started beside it was stopped, since it would have read the
tile's power before that run ended.

``signoff run signoff/kf_refit.toml -D variant=r22iw -D tile_variant=t17
--record --out build/signoff-top-r22iw-rec -j 8`` (commit 7148979, 57 min;
``runs/excerpts/22iw_signoff_top.txt``): **SIGNOFF PASS kf_refit, 29
passed**. ``runs/signoff.csv`` holds its figures.

================================  ==========================================
Check                             r22iw
================================  ==========================================
setup, func, SS                   +11.3 ps (stub buffer 0's read pointer to
                                  ``u_crossbar.bank_address[20]``)
hold, func, SS / TT / FF          +7.9 / +12.4 / +1.9 ps
setup, shift, SS                  +5,452.1 ps
port registers from their mean    38.3 ps at SS (limit 50)
clock-pin slew, TT                54.0 ps (limit 60)
signal slew                       0 pins over (worst 315 ps at SS)
IR drop, VDD / VSS                1.16% / 1.27% (each tile with the 16.66 mW
                                  of its own run; 349.2 mW in all)
DRC                               0 judged markers in 532 of 2,660 windows
LVS, routing, equivalence, RTL    pass
bench, coverage, mutants          pass; 24 of 24 gate-level runs
================================  ==========================================

The release run on the same build (``--release --out
build/signoff-top-r22iw-release -j 8``, commit 50f8e6a, 65 min;
``runs/excerpts/22iw_signoff_top_release.txt``): **SIGNOFF PASS kf_refit,
30 passed**, its ``record`` check finding all 20 figures equal to the
record.

Own checks
----------

``make own-checks TOP_VARIANT=r22iw TILE_VARIANT=t17
CHECKS_DIR=build/checks-r22iw FLAT_JOBS=1`` (44 min;
``runs/excerpts/22iw_own_checks.txt``): SLVT share (22.3% of all cells),
four-state reset, shift synchronizer, crossbar proof, utilization,
channels and scan shift pass; flat timing and the clock insertion miss.

Flat timing, func mode, SS: setup -20.0 ps on one endpoint (TNS -20.0 ps),
hold +4.9 ps; FF: setup +155.8 ps, hold +0.4 ps. The load bus into tile 15
is +18.9 ps (r22if: -8.65 ps), and the crossbar's address path, -27.5 ps
flat in r22if, is no longer among the misses. The one miss is the scan
input ``scan_in[8]`` into tile 8's first scan flip-flop
(``u_tile_08/u_control/hold_count[1]``, pin SI) against the port's 500 ps
budget in func mode. It was among r22if's four flat misses too, at the same figure
(r22if's ``slow_func.setup.rpt``: the crossbar's ``bank_address[20]``
-27.49, this path -19.96, the load bus -8.65 and ``bank_enable[3]`` -0.10
ps), and r22if's records named only the first and the third. The
block's timing with the tile's Liberty reads it +54.9 ps: the port buffer
``input236`` (BUFx2, already SLVT) drives 29.1 fF to the tile, so the tile
pin sees 354 ps of slew, and as on the load bus the view reads the tile's
input path through its hold buffers 75 ps early. In func mode ``scan_en``
is held at 0, so the SI pin is not selected; in shift mode the path has
+5,447 ps. A threshold swap cannot reach it. What would: a stronger port
buffer, which needs a routed ECO, or a func-mode exception on ``scan_in``
with a structural proof that it reaches only SI pins. Neither was done in
this run.

Clock insertion: unchanged from r22if (the ECO passes after r22i left the
clock alone): 734.8 ps at the latest register, skew 102.3 ps at SS and
108.9 ps at FF.

Hand-off views
--------------

``make handoff TOP_VARIANT=r22iw TILE_VARIANT=t17`` and ``make
handoff-readback`` (``runs/excerpts/22iw_handoff_readback.txt``): every view
was written; the LEF and GDS agree on the outline and all 491 pins, both
netlists have the LEF's ports, both SDCs read without a warning, and the
timing models agree with OpenSTA within 1 ps at every port read but
``candidate_ready``, whose clock-to-output is 9 to 11 ps shorter in each
Liberty view (1,061.2 against 1,072.2 ps at SS), as in run 21. The cause was
not found in this run (run 24 found it: the port's last wire, of which the
model's arc keeps 8.2 of 19.2 ps).

make signoff from a clean checkout
----------------------------------

``make signoff`` now builds the chain above as stages (``stage.sh``), each
run again only when the content of its inputs changed since it last passed.
It was started in a clean clone of commit 09b4896 with an empty build
folder, stopped in the tile's placement to free the cores for the sign-off
runs, and started again from commit 7148979 (the stage's start marker let it
empty its own folders). Its tile stage passed in 49 minutes (synthesis,
placement, tree and route at eight threads, views), and matched run 17 to
the tenth of a picosecond: setup 22.9 ps, hold 28.1 and 8.8 ps, 4,385 hold
buffers after the tree, view latency 150.339 ps. Its block stage (synthesis
to GDS of ``r22``) had reached detailed routing, about an hour after it
began, when the session ended; a stopped stage starts again from its
beginning, since ``stage.sh`` stamps whole stages;
the ECO passes, the sign-off runs and the own checks of this command have
not run.
