ECO on run 22 routed, its sign-off, and the repair made again
==============================================================

Run 22's ECO (variant ``r22e``, repaired earlier and saved as
``6_0_eco_placed.odb``) was routed from its saved placement with
``make top-eco-route`` at 12 threads (flow of commit 022a8ac) and signed off
as a whole with ``--record``. What the sign-off found led to a new repair of
run 22's routed block (variant ``r22i``, flow of commit b7c7eab), which was
routed in the same way. The tile is run 17's.

Why the detailed router stopped
-------------------------------

The router's search-and-repair builds each net from the points where its
wires meet the net's pins inside a window, and it stops with DRT-1231 when
none of such a pin's access points lies in that window. The three pins that
stopped r22e's route all had a wire end exactly on a window edge, which lies
on a gcell edge, inside the pin's box, with the pin's preferred access point
on the other side of that edge (the first route splits its wires at window
edges):

==================================================================  ======  ==============
Pin                                                                  Wire    Window edge
==================================================================  ======  ==============
``g_merge[4].u_merge_stage.stage_data[87]$_DFF_P_/SE``               M2      x 486.780 um
``g_stub_buffer[11].u_stub_buffer.g_stub[2].data_q[26]$_DFF_P_/SE``  M2      x 311.220 um
``g_merge[0].u_merge_stage.u_south.g_entry[1].data_q[63]$_DFF_P_/D`` M2      x 25.080 um
==================================================================  ======  ==============

The pin access run in the ECO gave the same preferred access points as the
first route for all but 10 pins of five new or moved buffers, so the access
points did not move. The ECO now removes the wires of every net that meets a
pin so (40 nets in r22e, the three above among them) before its first
attempt. The route then ran without a stop: 8,453 violations after the
first iteration (17,021 in the third attempt of run 22's record), 1,839 after the
second, 38 after the fourth and none after the 58th, in 1:08:05 (peak
18.3 GB). The trunk's rule went to three times the width on M6 and M7 in the
same step (64 to 96 nm), and the router repaired the spacing around it.

Why the repair's view was wrong
-------------------------------

The flow's final report of r22e read setup -67.1 ps (TNS -399.5 ps) and hold
-28.7 ps at SS and -33.1 ps at FF, against +4.5 ps, +9.7 ps and +4.0 ps in
the repair's view. The worst setup path, reported in the view on the placed
repair and on the routed block (two probes), differed in the capture clock:
``clock_grt_delay_45`` took 104.8 ps in the view and 58.3 ps on the route,
because the clock edits after the repair had taken the unloaded clone
``clone_1_clock_region_north_4_gates`` off ``clock_north_1_2_net`` (118.1 fF
in the view, 84.6 fF on the route). Region north 4's registers then clocked
46 ps earlier, which opened setup into them and hold out of them. The ECO
now makes its clock edits before the repair (specification section 7.4).
On r22e's extraction the repair's view before repair agreed with the final
report (setup -67.1 ps, hold -33.1 ps at FF, first start of r22ee).

The same report had 25 pins over the 320 ps slew limit at SS:
``clock_gate_feed_22/A`` at 352.8 ps, at the end of a 219 um wire from
``clock_gate_source_22``, and 24 band buffers of two or three drives at 320
to 333 ps, which ``repair_design`` neither sized nor split. The ECO now sizes
up such buffers until their nets are within 300 ps, and puts a buffer at the
middle of a two-pin clock net over 300 ps (79 buffers and one clock net in
r22ee's view; the gate feed fell to 67.7 ps).

Sign-off of r22e
----------------

The whole sign-off ran on r22e with ``--record`` (``-j 3``). Its early
checks found three faults that the flow's report does not show:

* LVS: three shorts of the trunk's nets with nets of the band
  (``clock_band_net``, ``clock_trunk_1_net``, ``clock_trunk_2_net``), and
  the sign-off's routing check found 79 shorts and 68 spacing markers on M4
  beside the trunk and 14 spacing markers on M6 between the trunk and VSS.
  Run 22's full route had none of them. The ECO's route, which kept the
  trunk's wires, put band nets into their width (why was not traced), and
  the wider M6 wires that the ECO set on the routed trunk met the VSS straps.
  The trunk's nets are now routed again in the ECO's own route.
* Port skew: 59.9 ps at SS against 50 ps (a candidate port register early
  of the mean), after the clock step took delay out of port-register
  branches. The clock step now keeps the delay above the 452 registers that
  the interface ports reach without another register between.
* Slew: the 25 pins above, which the final report showed as well.

The repair of r22e therefore went back to run 22's routed block (variant
``r22g``, flow of commit 204b961), rather than on to r22e's.

Repairs after r22e
------------------

Four repairs followed, each on one cause found above. All ran at 12 threads
except the trials at 3 and 6 threads, and all read run 22's extraction
unless noted.

=======  ===============================  ==========================================================
Variant  Start                            Result
=======  ===============================  ==========================================================
r22ee    r22e's route and extraction      view before repair equal to r22e's final report (setup
                                          -67.1 ps, hold -33.1 ps at FF); after repair +5.7 ps,
                                          +7.1/+3.7 ps (SS/FF). Stopped in its route three times,
                                          as each of the sign-off's faults above came in (and once
                                          with EST-0104 after the clock-edit window)
r22g     run 22                           clock edits with the clone taken out: view -112.9 ps
                                          setup before repair; the setup repair stopped with
                                          GRT-0703 at -0.8 ps
r22h     run 22, without the clone's      +4.5 ps setup, +4.8/-2.4 ps hold (SS/FF) in its view,
         removal, no route                686 cells, 1,343 nets; its route was stopped for r22i
r22i     run 22, with the branch delay    +6.6 ps setup, +4.8/-2.4 ps hold (SS/FF) in its view,
         restored after the removal       700 cells, 1,406 nets, 35 delay buffers restored
=======  ===============================  ==========================================================

The one hold endpoint left in r22h and r22i, ``u_stub_write.port_data_q[74]``
at -2.4 ps at FF, is a stub port register whose input delay is given against
a register clock pin; the hold repair gave up on it (RSZ-0064).

Route of r22i
-------------

r22i was routed from its saved repair (``make top-eco-route``, flow of
commit b7c7eab) at 12 threads. The four trunk nets lost their wires and 40
nets their wires at gcell edges before the route, which then ran without a
stop: 10,821 violations after the first iteration, 1,936 after the second,
16 after the fifth and none in the end (1:21:04, peak 22.9 GB). The flow's
final report, against r22e and against r22i's own view:

==========================  ==============  ==============  ==============
Figure                      r22e, routed    r22i, view      r22i, routed
==========================  ==============  ==============  ==============
setup, SS                   -67.1 ps        +6.6 ps         -47.3 ps
setup TNS, SS               -399.5 ps       0               -68.7 ps
hold, SS                    -28.7 ps        +4.8 ps         +6.4 ps
hold, FF                    -33.1 ps        -2.4 ps         -10.6 ps
pins over 320 ps, SS        25              0               10
==========================  ==============  ==============  ==============

The worst setup path is again the crossbar's ``bank_address[20]``, now
from stub buffer 8's read pointer. The restored delay put region north 4's
capture clock 22.7 ps later than in r22e (three delay buffers in front of
``clock_grt_delay_45``), and the path still misses by 47.3 ps where the
view gave +6.6 ps. The ten slew misses are band buffers of the west load
bus (worst ``place17753/Y``, 333.1 ps, still a BUFx3), which the view read
within 300 ps, so the slew step left them as they were. The
repair's view therefore still misjudges what the route makes of nets that
the repair changes, by tens of picoseconds on long band nets. This was not
traced further.

Sign-off of r22i
----------------

r22i went through the sign-off without DRC, bench, coverage and mutants
(``--only``, 16 minutes, ``runs/excerpts/22i_signoff_top.txt``). LVS and the
routing check pass (no marker, short or open), so the trunk routed again in
the ECO's own route cured r22e's shorts. The clock checks pass (port skew
and clock-pin slew), as do equivalence, the RTL match, IR (1.16% VDD, 1.27%
VSS) and the 24 gate-level runs. Open are setup (-47.3 ps at SS, 3
endpoints), hold (-5.5 ps at TT, 1 endpoint, and -10.6 ps at FF, 7
endpoints, in both modes) and 10 slew pins at SS. The run read the pending
list at its start, with the row for the clock checks that r22i no longer
needed, and so failed that check on the row itself; the row is removed.
A rerun of the clock, slack and electrical checks with the row removed
gave clocks 10 of 10 passed, and slack and electrical as above.
