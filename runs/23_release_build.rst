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

SIGNOFF_TOP_RESULT

Own checks
----------

OWN_CHECKS_RESULT
