Block placements after the freeze: candidate port, overwrite check, stub grant
=============================================================================

Runs 13 to 16 take the block through placement (run 13 also through the
clock tree and a global route) on the tile of run 12 (82.512 x 128.520 um, the outline of
section 8.7 of the specification), each with one change to the RTL that
the run before it called for (section 8.8). The block outline follows the
tile: 750.114 x 349.110 um, band 83.97 um. Placement is judged with ideal
clocks at the slow corner, from the flow's detailed-placement metrics, and
the worst paths were read from the placed database in sta (``report_checks``
on ``3_place.odb`` with placement parasitics).

=====  ==========  ============================================  =========  ==========  =========
Run    Variant     RTL                                           WNS, ps    TNS, ns     Failing
=====  ==========  ============================================  =========  ==========  =========
11     r11         frozen (8f6a435)                              -187.8     -41.7       448
13     r13         candidate port register, overwrite check      -231.0     -12.95      181
                   one stage later (38177ef)
14     r14         grant registered per buffer (a0f93b6)         -302.7     -9.02       165
15     r15         grant from read stage 1's bank flags          -83.7      -7.34       195
                   (96dee02)
16     r16         each bank masks the column it granted, from   -16.2      -0.026      2
                   its own flag (f633f35)
=====  ==========  ============================================  =========  ==========  =========

Run 13
------

The candidate port's input paths, run 11's worst at placement, are gone:
no failing path starts at a port. 177 of the 181 failing endpoints start at
a stub buffer's read pointer and end at a stub buffer's entry flags::

    g_stub_buffer[8].u_stub_buffer.read_pointer_q/QN      76.1
    ... head select, bank request, arbiter                 501.8
    place18144/Y (BUFx6f)                                  643.2   141 ps of wire
    _48782_/Y (OR5x1)                                      776.2   OR of the banks' grants
    place17212/Y (BUFx6f)                                  979.2   118 ps of wire
    g_stub_buffer[0].u_stub_buffer.entry_valid_q[1]/D     1172.3   slack -231.0

The buffer sits by its tile and the arbiters by their banks along the
band, so the grant made one loop from column 0 to the far banks and back in
one cycle. The clock tree of run 13 was built as a check of the SRAM clock
feeds (now one buffer at the feed's driver and one at the SRAM's pin, with
the delay buffers at the first): the leaf balance took the leaves from 552.0
to 731.2 ps up to 703.1 to 731.2 ps with 3,577 delay buffers, the SRAMs were
clocked 4 to 35 ps ahead of their registers with 17 delay buffers, and
repair after the tree stopped at -106.0 ps of setup and -47.0 ps of hold
with 10,718 hold buffers (``RSZ-0064``). Run 13 was not routed, because its
RTL was changed again.

Run 14
------

The crossbar registered each buffer's grant (one flip-flop per buffer,
after the OR of the eight banks), masked the granted head for one cycle,
and the buffer freed its entry from that register. The placer put the
register by the buffer, so the path became one way but still went out to
the far bank and back, now ending at the register (145 of 165 failing
endpoints)::

    g_stub_buffer[0].u_stub_buffer.read_pointer_q/QN      73.4
    _32301_/Y (AOI22x1)                                   322.3   head select, 234 ps slew
    wire25476/Y, place18375/Y                             595.7   wire to the banks
    _48554_/Y (OR4x2)                                     867.5   OR of the banks' grants
    place17393/Y ... place17391/Y                        1213.7   wire back
    u_crossbar.head_grant[8]/D                           1248.6   slack -302.7

Run 15
------

The grant, the read pipeline's valid and the column's north/south turn now
come from read stage 1's bank flags, which are registered at each bank's
arbiter (and now reset), so no gate joins the eight banks ahead of a
register and every path from a buffer ends at its bank's own flag. 194 of
the 195 failing endpoints then started at those flags: the mask of the
granted head was the OR of a column's eight flags, which ran through the
column select back out to every bank's arbiter and address register::

    u_crossbar.read1_bank_q[12]/QN                         62.8
    _39130_/Y (AND4x1) ... place22984/Y                   320.8   OR of the flags, 150 ps of wire
    _39142_/Y (INVx3) ... place18584/Y                    527.6   column select
    place18473/Y ... place18470/Y                         931.5   wire to bank 0
    u_crossbar.bank_address[0]/D                         1031.1   slack -83.7

Run 16
------

A granted head asks for the same bank again in the next cycle, so that
bank alone now masks the column, from its own flag beside its arbiter; the
other banks see the column as before. Placed with ideal clocks at the slow
corner, with scan flip-flops, clock gates, 5% derates and 30 ps of
uncertainty: -16.2 ps, -26.3 ps in all, two endpoints, both a stub
buffer's read pointer through the head select and the arbiter into a
bank's enable (a one-way path, 947.9 ps). That is within 2% of the period,
against -187.8 ps (19%) in run 11. The placement picture is
``runs/kf_refit_place.png``.

Global route of run 13
----------------------

Run 13's tree (the RTL of run 13, not of run 16) was routed globally to see
the shorter block: 29 overflows in 20 gcells, all but one over bank 5 (x
407 to 419 um, y 135 to 207 um), 16 on M6 and 8 on M4, in 13:13, against
none in 1:28 in run 11 on the taller block::

    M4             2604886        653519           25.09%             1 /  0 /  8
    M6             2140612        413955           19.34%             1 /  0 / 16
    Total         14859275       2194993           14.77%             3 /  1 / 29

The flow's incremental route after power recovery then stopped on the
congestion (``GRT-0116``), before the project's repair hook. M4 to M7 now
give up 5% of their tracks instead of 10% (``flow/kf_refit/pre_grt.tcl``).

Run 16: clock tree and global route
-----------------------------------

The tree was built on the second layout's tile views (run 12). The leaf
balance took the builder's leaves from 551.2 to 746.2 ps up to 715.8 to
746.2 ps with 4,141 delay buffers; the top's registers (726.1 ps) and the
tiles' (716.6 ps) were within the 10 ps tolerance, so no delay went ahead
of the tile roots (the first try of this tree, before the balance's undo,
had overshot by 55 ps and was rebuilt). The SRAMs took 23 delay buffers.
Repair after the tree stopped at -46.8 ps of setup and -49.1 ps of hold
with 11,126 hold buffers (``RSZ-0064``).

Global route with ten rounds against congestion left 16 single-track
overflows over bank 5 (M4 15, M6 1), even with 5% of M4 to M7 reserved,
and the flow stopped again at its incremental route. With thirty rounds
(``GLOBAL_ROUTE_ARGS``) it ended with none in 5:04. The hook's repair on
the route's parasitics::

    [INFO RSZ-0038] Inserted 287 buffers in 211 nets.
    worst slack max -76.15      (before setup repair)
    final |  2 | 13 |  5 | ... |  5.027 | ...        (setup, 5 ps margin)
    [INFO RSZ-0032] Inserted 9131 hold buffers.       (hold to +10.0 ps)

The route after repair had no overflow either (14.05% of the tracks), but
timing on its parasitics fell back::

    worst slack max -186.57
    worst slack min -69.66
    tns max -1657.57
    max slew violation count 45
    Clock at global route, slow: top registers 707.8 to 877.0 ps, tile clock pins 487.7 to 595.5 ps

The first route's parasitics, read back from its SPEF files onto the
repaired database (the clock nets are the same in both), give the clock
before repair: top registers 676.4 to 795.1 ps, tile clock pins 461.4 to
544.9 ps, the south row's pins (tiles 8 to 15, 501.9 to 544.9 ps) 23 to 83
ps later than the north row's (461.4 to 478.9 ps). The south row's H-tree
line runs in the strip between the bank row and the south tiles, where the
route's overflows sat before the thirty rounds (15 of 16 on M4, with clock
leaves among the nets there).

The tree's placement estimate had the top's registers within 715.8 to
746.2 ps and the tiles' clock pins near 496 ps (716.6 ps less the tile's
220.5 ps). On the second route the clock came up to 131 ps later at the
top's registers and up to 100 ps later at the tiles' pins, with a spread of
169 ps and 108 ps: the route after repair routes every net again, the clock
nets among them, and the setup and hold figures follow the new skew. A
session that read the saved guides back (``read_guides`` and the global
route estimate) gave figures that matched neither (+68.7 ps, tile pins 172
to 297 ps) and was not used. Run 16 was not routed in detail: its clock
needs balancing on the routed clock nets first.

Next
----

* Route the clock nets globally before the tree's balance and keep their
  routes through the repair (or balance again on the route's parasitics
  before repair), so that the second route does not move the clock; and
  take the south line of the H-tree out of the congested strip. Clock nets
  held to M6 and M7 overflowed in run 09, and from M5 up they would have
  M6 alone for their horizontal runs, as there.
* Then detailed route, the whole block sign-off with DRC and ``--record``,
  flat timing and the clock checks on run 16's successor.
