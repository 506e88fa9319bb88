Block routed with the trunk at three times the width, and the ECO on the route made to read its own edits
========================================================================================================

Run 22 routes the block of run 21 again with one change, the trunk's
non-default rule at three times the minimum width on M4 and M5 (commit
d47c3d7), which the deck requires (M4.W.3 and M5.W.3 forbid an even
multiple). It starts from run 21's placement, so its synthesis netlist is
run 21's (``1_2_yosys.v`` copied into the variant). The flow variant is
``r22``, the ECO variant ``r22e``. The tree and global route are recorded in
``runs/21_top_route.rst`` (last section).

Detailed route and final report
-------------------------------

Detailed routing ran at 10 threads: 31,051 violations after the first
iteration, 5,759 after the second, 35 after the fifth, 3 from the ninth on
and none after the 49th (1:52:07, peak 17.1 GB). The flow's final report:

==============================  ===================  ===================
Figure, routed                  Run 21               Run 22
==============================  ===================  ===================
setup, SS                       -66.0 ps             -63.0 ps
setup TNS, SS                   -1,148.2 ps          -745.4 ps
hold, SS                        -37.0 ps             -36.1 ps
hold, FF                        -41.6 ps             -42.6 ps
==============================  ===================  ===================

Why run 21's ECO went wrong
---------------------------

Run 21's ECO (``r21e``) spent 1,350 hold buffers and still missed hold by
18 ps, and its hold repair made the worst slack worse for 600 iterations
before it improved. A probe on run 21's routed database (OpenSTA inside
OpenROAD, the flow's SPEF for both corners) put one buffer in front of the
worst hold endpoint, stub buffer 11's ``g_entry[1].address_q[3]``: the other
load on the same net, ``g_entry[0].address_q[3]``, moved 3.2 ps earlier and
its slack fell from -29.9 to -33.4 ps. A net that an edit changes loses its
SPEF annotation, and with no estimate loaded it reads as a wire-load net of
no length. Every hold buffer therefore made the other loads of its net early.

With placement estimates loaded first and the SPEF read over them, the same
probe left the other load at -29.85 ps and the endpoint gained 12.3 ps, so
the ECO now loads its parasitics that way (``eco.tcl``, specification
section 7.4).

The worst hold path also showed the cause of the misses. The capture
register's gate is fed from ``clock_north_0`` through
``clock_gate_source_23`` and a wire of 110 ps at FF (slew 333 ps) to
``clock_gate_feed_23``, and the balance on the global route then added five
delay buffers (57 ps at FF) in front of the gate, measured on a route that
gave the feed wire far less. The delay that the balance put in front of such
branches is now taken out again on the extracted route (the ECO's clock
step).

Trials on run 21
----------------

==================================  ==========  ==========  ==========
ECO on run 21, OpenROAD's view      r21e        r21h        r21f
==================================  ==========  ==========  ==========
parasitics of changed nets          none        placement   placement
delay buffers taken out             -           52          54
hold buffers                        1,350       47          -
setup after repair, SS              +7.6 ps     +8.4 ps     stopped
hold after repair, SS / FF          -18.0 ps    +5.2/+4.0   stopped
new or resized cells                1,581       467         -
nets to route                       2,714       930         -
==================================  ==========  ==========  ==========

Trial ``r21f`` also removed buffers without loads and put a buffer beside the
one register whose clock pin is over the slew limit, both inside the
repair's router window. Its setup repair then stopped with GRT-0703 (no
route segment at a pin position), in two variants of the edits. Trial
``r21t`` made the same edits in a second router window after the repair's
window had closed, on ``r21h``'s placed database, and the window closed
without an error; the ECO now does them there (step ``clockfix``). A first
version of the unloaded-buffer edit also took out the tree builder's 859
dummy loads (``clkload*``); they are now kept.

Trial ``r21h`` was stopped in its detailed route, 45 minutes into its second
attempt, to free the cores for run 22's ECO; it has no routed figures.

First ECO on run 22 (``r22e``)
------------------------------

``make top-eco TOP_VARIANT=r22`` (10 threads) read run 22's route. Its view
before repair gave setup -63.0 ps at SS, as the final report, but hold
-44.8 ps at SS and -44.5 ps at FF against the report's -36.1 and -42.6 ps;
the cause of the 8.7 ps at SS was not found (on run 21 the same view matched
the report exactly). The repair:

- design: 252 slew misses, 104 cells resized and 78 buffers on 149 nets;
- clock: 66 of the balance's delay buffers taken out of 209 chains, hold
  -44.8/-44.5 ps to -11.8/-37.8 ps (SS/FF);
- setup: 78 endpoints, 50 cells resized (46 to a faster Vt), to +4.5 ps;
- hold: 258 endpoints, 54 hold buffers, to +9.7 ps at SS and +4.0 ps at FF;
- ports: none (``scan_out[0]`` is driven by a buffer after the design step);
- clockfix: the unloaded region-root clone and two unloaded tree buffers
  taken out, and a buffer beside ``u_load_east.load_data[15]`` (clock-pin
  slew 89.1 ps to 11.5 ps in the ECO's view).

542 cells were new or resized and 1,099 nets were routed again. The detailed
route stopped with DRT-1231 three times, each time on a different pin
(``g_merge[4]`` stage data SE, stub buffer 11's data SE, ``g_merge[0]``
south entry D), 15 to 30 minutes into a route, and each retry began from the
last one's partial wiring: 17,021 violations after the first iteration of the
third try, 10,600 after the second, and 18,803 after the first iteration of
the fourth. It was stopped there, 2 h 10 min in, as it could not finish in
the session.

Second ECO on run 22 (``r22f``)
-------------------------------

The second try (12 threads) padded the new and resized cells by one site on
each side while they were legalised, on the guess that a new cell abutting
an old one took the old pin's access points. Its repair was the same as
``r22e``'s, and its route stopped with DRT-1231 on the same first pin
(``g_merge[4]`` stage data SE) after 15 minutes, so the padding is not the
cause and was not kept. The pin's net was not changed by the ECO. A likely cause, not
confirmed, is that the router rips the net up while it clears violations
around the new cells and then finds no free access point among the other
nets' wires. Two
changes are left for the next session: start each retry from the placed
database of the repair rather than from the failed attempt's partial wiring,
and free the failing nets' wires before the first attempt.

Sign-off of run 22
------------------

``signoff run signoff/kf_refit.toml -D variant=r22 -D tile_variant=t17 --out
build/signoff-top-r22 -j 3`` at commit a1481c0, without ``--record``, 2 h 30
min beside the ECO routes (``runs/excerpts/22_signoff_top.txt``): SIGNOFF
OPEN, 26 checks pass and every failing item is on a pending row. DRC no
longer finds M4.W.3 or M5.W.3: the trunk at three times the width on M4 and
M5 cleared them. It finds 4 markers of M6.W.3 instead, at x 136 and 285 um
on the trunk at y 143 um, where the rule still sets twice the minimum width
(0.064 um) on M6 and M7. Three times the width there as well (0.096 um) is
the fix; it was not made in this session, since no run could have checked
it.

==============================  ==============================  ==============================
Check                           Run 21                          Run 22
==============================  ==============================  ==============================
verdict                         FAIL, 21 pass                   OPEN, 26 pass
drc                             12 markers, M4.W.3 and M5.W.3   4 markers, M6.W.3
setup, SS                       -66.0 ps (65 endpoints)         -63.0 ps (48 endpoints)
hold, SS / TT / FF              -37.0 / -33.6 / -41.6 ps        -36.1 / -37.9 / -42.6 ps
slew, SS / TT / FF              164 / 9 / 8 pins                170 / 8 / 6 pins
clock-pin slew, TT              84.0 ps (1 pin)                 83.9 ps (1 pin)
port buffers                    scan_out[0] unbuffered          scan_out[0] unbuffered
equiv, rtl, lvs, ir, gatesim    pass (gatesim after the fix)    pass
==============================  ==============================  ==============================

The own checks (flat timing, insertion and skew, scan shift) and the hand-off
views were not run on run 22; their figures stay those of run 21.
