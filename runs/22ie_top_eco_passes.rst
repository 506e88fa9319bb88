Second and third ECO passes on run 22's routed block
====================================================

r22i (runs/22e_top_eco_route.rst) was repaired again by the ECO from its
own route and extraction (variant ``r22ie``), and ``r22ie`` once more
(variant ``r22if``). Neither pass edits the clock
(``ECO_STEPS="design setup hold ports"``, ``make top-eco`` with
``ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=8``). The tile is run 17's.

DRC of r22i
-----------

The DRC check alone (``--only drc``, 2 h 6 min at ``-j 3``,
runs/excerpts/22i_signoff_drc.txt) found no judged marker in its 532
windows: the M4.AUX.3 and M5.AUX.3 markers of r22e beside the trunk are
gone now that the ECO's route routes the trunk's nets again. The check
failed only on the pending row for DRC, which was then removed.

r22ie: repair from r22i's extraction
------------------------------------

Flow of commit a21890e, 12 threads. The view before the repair matched
r22i's final report to the tenth of a picosecond (setup -47.3 ps at SS, hold
+6.4 and -10.6 ps at SS and FF), as the extraction describes every net
there. The repair sized up 24 band buffers for slew, resized 22 cells
for setup (2 up, 20 to a faster threshold voltage) with one buffer, and
put in 167 hold buffers: 229 cells and 463 nets. The route ran without a
stop (3,342 violations after the first iteration, none after the sixth,
1:10:09, peak 20.5 GB).

==========================  ==============  ==============
Figure                      r22ie, view     r22ie, routed
==========================  ==============  ==============
setup, SS                   +15.3 ps        -30.5 ps
hold, SS                    +8.0 ps         +8.5 ps
hold, FF                    +8.0 ps         +1.7 ps
pins over 320 ps, SS        0               2
==========================  ==============  ==============

The worst path is the same as in r22i (stub buffer 8's read pointer to
``u_crossbar.bank_address[20]``), and on it the repair had only resized
two cells (``place17295`` to BUFx12f, ``_44753_`` to SLVT). A probe read
the routed capacitance of 1,262 nets against their placement estimate: the
two agree within 1% below 50 um of half-perimeter and differ by 11 to 13%
above it, but the long band nets on this path carry 1.3 to 1.7 times the
estimate (``_42284_/Y``: 21.1 against 12.3 fF). A resized cell has its
nets estimated again from placement, so the repair read the path 46 ps too
early. The two slew pins (``place17959/Y`` 328.6 ps, ``place17953/Y``
323.8 ps at SS) were BUFx4 cells, which the slew step's sizing ladder did
not list, so it skipped them.

Whole sign-off of r22ie
-----------------------

``signoff run signoff/kf_refit.toml -D variant=r22ie -D tile_variant=t17
--record --out build/signoff-top-r22ie -j 3`` (excerpt in
runs/excerpts/22ie_signoff_top.txt, 2 h 31 min, at commit a21890e):
SIGNOFF FAIL with 26 checks passed, among them LVS, routing, clocks,
equivalence, RTL match, IR, bench, coverage, mutants and the 24
gate-level runs. Hold passes at every corner. The DRC deck found no judged
marker in its 532 windows; the check failed only on the pending row for
DRC, which the run had read at its start. Open: setup -30.5 ps at SS (3
endpoints, 35.8 ps in all) and the two slew pins. runs/signoff.csv holds
this run's figures until r22if's run below replaced them.

r22if: repair with the extraction read again
--------------------------------------------

Flow of commit f63a479, 8 threads. The ECO now reads the extraction again
after ``repair_design``, after the slew sizing and after each setup
repair, for every net whose pins are as they were; only nets whose pins
changed keep a placement estimate. The setup repair runs again while the
view so read is under its margin (``ECO_SETUP_ROUNDS=3``). The slew
ladder now lists BUFx4 and BUFx12. The first start stopped with EST-0104
in the setup repair, since cells swapped by hand after a fresh read leave
the estimates in a state that the repair refuses; the extraction is now
read once more after the slew sizing.

========================================  ========  ========  ========
Step (view of r22if)                      setup SS  hold SS   hold FF
========================================  ========  ========  ========
before the repair (r22ie's route)         -30.5 ps  +8.5 ps   +1.7 ps
slew sizing (12 buffers), read again      -30.5 ps  +8.5 ps   +1.7 ps
setup round 1 (3 buffers, 1 resize)       -6.4 ps
setup round 2 (1 resize)                  +9.6 ps
setup round 3                             +1.1 ps
hold repair (12 buffers), read again      +1.1 ps   +8.5 ps   +1.7 ps
========================================  ========  ========  ========

Round 3 acted on a path at +9.6 ps, under the 15 ps margin, and left the
worst path at +1.1 ps once the extraction was read again: a move that the
estimate favoured but the extraction did not. 28 cells and 53 nets
changed.

The route, again with the trunk's five nets and the 17 nets that meet a
pin on a gcell edge, ran without a stop (2,062 violations after the first
iteration, none after the seventh, 1:17:43 at 8 threads, peak 19.3 GB).
The flow's final report:

==========================  ==============  ==============
Figure                      r22if, view     r22if, routed
==========================  ==============  ==============
setup, SS                   +1.1 ps         -25.8 ps
hold, SS                    +8.5 ps         +7.9 ps
hold, FF                    +1.7 ps         +1.7 ps
pins over 320 ps            0               0
==========================  ==============  ==============

One endpoint misses setup, the crossbar's ``bank_address[20]`` again, now
from stub buffer 0's read pointer through ``rebuffer29519``, a buffer that
round 1 put in. Its two nets are the only nets of the path that the view
read from placement estimates; every other net and cell of the path was
read from the extraction. The slew pins are gone.

Three passes have now missed setup on this path (r22i -47.3 ps, r22ie
-30.5 ps, r22if -25.8 ps), each with a view that read it met (+6.6, +15.3,
+1.1 ps). What limits them: the path takes 930 to 950 ps from a stub
buffer's read pointer across the band to the crossbar's address register,
and its capture clock arrives 87 to 91 ps before its launch clock in the
reports (region north 4 against region north 1, capture at the early
derate), and the repair judges each new net by a
placement estimate that the route exceeds by 25 to 45 ps on this path.

Whole sign-off of r22if
-----------------------

``signoff run signoff/kf_refit.toml -D variant=r22if -D tile_variant=t17
--record --out build/signoff-top-r22if -j 8`` (runs/excerpts/22if_signoff_top.txt,
62 min, at commit f63a479): SIGNOFF OPEN with 28 checks passed and one
open, slack: setup -25.8 ps at SS on the one endpoint above. DRC found no
judged marker in its 532 windows; LVS, routing, clocks (port registers
within 38.3 ps of their mean, clock-pin slew 54.0 ps at TT), electrical (no
slew pin), IR (1.16% and 1.27%), bench, coverage, mutants and the 24
gate-level runs pass. Hold is met at every corner in both modes (+7.9,
+12.4 and +1.9 ps at SS, TT and FF). runs/signoff.csv holds this run's
figures. A first start at ``-j 10`` was killed by the kernel's
out-of-memory killer (its main process at 12 GB, with the own checks' flat
timing and a CI dry run beside it).

A repair that keeps every net's pins (r22ig, r22ih)
---------------------------------------------------

The moves that the view misjudges are those that change a net's pins: a new
buffer (r22if's miss) or a pin swap, whose nets read from placement. Two
repairs of r22if were made and saved before the route (``ECO_ROUTE=0``,
4 threads), with the setup repair told to keep every net's pins through
``ECO_SETUP_ARGS`` (flow of commit aa0c162):

========  ===============================  =========================================
Variant   Setup repair                     View after each read of the extraction
========  ===============================  =========================================
r22ig     ``-skip_buffering``              rounds 1 to 3: +3.8, +1.0, +15.8 ps; 4
                                           pin swaps, whose nets then read from
                                           placement
r22ih     ``-skip_buffering                rounds 1 to 3: -3.6, +1.0, +9.3 ps; 7
          -skip_pin_swap``                 resized cells and 5 hold buffers (12
                                           cells, 28 nets); hold +8.4 ps at SS and
                                           +1.7 ps at FF
========  ===============================  =========================================

In r22ih every net but the five hold buffers' reads from the extraction, so
its view of +9.3 ps is the closest to what its route should give. Neither
was routed in this session: the ECO's route takes 1:10 to 1:20 even for a
few nets (the trunk and the nets at gcell edges are routed again, and the
router visits the whole die), and the whole sign-off about an hour more.
Routing it is ``make top-eco-route TOP_VARIANT=r22if ECO_VARIANT=r22ih
TILE_VARIANT=t17 ECO_CORES=12 ECO_STEPS="design setup hold ports"
ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=8 ECO_SETUP_ROUNDS=3
ECO_SETUP_ARGS="-skip_buffering -skip_pin_swap"``.

r22ih's route was started in the next session (``make top-eco-route``, 12
threads) and stopped 17 minutes into its detailed route, at 90% of the
first iteration, once r22iv below read setup met on r22if's own wires.

r22iv: threshold swaps alone
----------------------------

Every miss of the three passes sat on a net whose pins the repair had
changed and which it therefore judged by a placement estimate. A probe on
r22if (OpenSTA in OpenROAD, r22if's extraction at both corners) swapped the
LVT and RVT logic cells of the 20 paths under 20 ps to their SLVT twins
with ``replace_cell``: the worst setup slack went from -25.8 to +3.5 ps,
with every net still read from the extraction, since an SLVT cell has its
twin's outline and pins.

That is now a stage of its own, ``make top-eco-vt`` (``eco_vt.tcl``, flow
of commit 8473e07): on a routed database with its extraction, it takes
the paths under ``ECO_VT_MARGIN`` (10 ps) at SS, worst first, and swaps each
logic cell on them that is still under the margin to its SLVT twin of the
same size and pins. A swap is undone where the hold slack at any of the
cell's pins falls under ``ECO_HOLD_MARGIN`` (4 ps) at either loaded corner.
No cell moves and no wire is routed again, so the stage writes the database
straight for the flow's final report and GDS. Run on r22if at 3 threads
(``make top-eco-vt TOP_VARIANT=r22if VT_VARIANT=r22iv TILE_VARIANT=t17
ECO_CORES=3``), the repair took under a minute and the final report and
GDS 16 minutes:

==========================  ==============  ==============  ==============
Figure                      r22if, routed   r22iv, view     r22iv, final
==========================  ==============  ==============  ==============
setup, SS                   -25.8 ps        +11.3 ps        +11.3 ps
setup TNS, SS               -25.8 ps        0               0
hold, SS                    +7.9 ps         +7.9 ps         +7.9 ps
hold, FF                    +1.7 ps         +1.7 ps         +1.7 ps
==========================  ==============  ==============  ==============

Four endpoints were under 10 ps, and four cells were swapped (``place17296``
and ``place17297`` BUFx6f, ``place16366`` BUFx24 from LVT, ``_41311_``
AO21x2 from RVT); the hold slack at their pins stayed at 121 to 233 ps.
The final report's extraction equals r22if's line for line but for the four
cells' names, and its worst path is the same crossbar address path, now at
+11.3 ps. The flow's report still shows its own -3.2 ps hold on
``scan_in[9]`` into tile 9 at FF, as r22if's did; that port is held by case
analysis in the sign-off's modes and passed there.
