Block placement and global route on the routed tile's views
===========================================================

Run 04 was repeated on the abstract and Liberty views of the routed tile
(run 03), with the flow's copy of the block SDC giving ``scan_en`` and
``test_mode`` the shift period as the tile's does (``make top-place``, then
``make top-congestion top-images``, commit a1dc14a).

The floorplan script recomputed the outline from the tile LEF
(83.808 x 136.620 um): the die is 760.482 x 365.310 um, 2.08 times as wide as
tall, with the 84 um band and 10 um channels of run 04.

Results
-------

The run reported the figures below at the slow corner with placement and
global-route parasitics, before any timing repair.

=========================  ============================================
Figure                     Value
=========================  ============================================
Synthesized cells          34,076 own cells and 25 macros (ORFS mapping)
Setup WNS, TNS             -180.6 ps, -11.5 ns (global route)
Overflow                   4,540 (4,522 vertical outside the band,
                           18 horizontal in the bank row)
Bank-row cut               1,046 to 1,759 wires, 44% to 70% of tracks
=========================  ============================================

The worst paths run from the bank output registers through the read
multiplexer to the stub buffers of tile 0, about 250 um west of the banks::

  254.22  254.22 ^ u_crossbar.bank_data_q[65]$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_L)
  334.06  588.28 v _40596_/Y (OAI22x1_ASAP7_75t_R)
  134.55  722.83 v _40600_/Y (OR4x1_ASAP7_75t_SL)
  ...
  17.27 1131.90 v g_stub_buffer[0].u_stub_buffer.g_stub[0].data_q[1]$_DFF_P_/D
        -180.57   slack (VIOLATED)

The bank output register drives the whole multiplexer and the band wire in
one cycle. A register stage between the multiplexer and the distant stub
buffers costs one cycle of request-to-buffer time, which the release lead
(at least 11 cycles) covers, and is the fix to try first.

The vertical overflow lies in two lines over each tile
(``kf_refit_congestion.png``): the wires of ``scan_in[i]`` and
``scan_out[i]``, whose pins sit on the outer edge beyond tile i, cross the
tile, whose abstract blocks M1 to M6. Their pins belong at the band or in the
channels.

A trial setup repair on the placed database, in the sign-off view of the
functional SDC (``scan_en`` and ``test_mode`` held at 0) with placement
parasitics (``make top-repair-trial``), starts at WNS -114.4 ps and TNS
-4.33 ns and ends at +1.7 ps and 0 after resizing 14 cells::

  before  WNS -114.4 ps, TNS -4331.1 ps
  after   WNS 1.7 ps, TNS 0.0 ps

So the placed block's long paths close by sizing alone, and no RTL change is
needed for them yet. The flow's own repair comes with the clock-tree stage,
which has not run for the block.

Not done
--------

Timing repair, the block's scan swap and stitch, its clock trunk and tree,
detailed routing, IR analysis and the block's sign-off run.
