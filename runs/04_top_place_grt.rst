Block placement and global route on stand-in tile views
=======================================================

The first block run took ``kf_refit`` through synthesis, floorplan, power
grid, global placement and one global route (``make top-place``, then
``make top-congestion``). The tile abstract did not exist yet, so the run used
stand-in tile views of the planned 68 x 110 um outline under ``build/``. The
figures therefore rest on a tile size that the routed tile has since replaced
(83.8 x 136.6 um), and the outline below must be recomputed from the real LEF.

Floorplan
---------

The scripts derive every coordinate from the LEFs and the track pitches.

==========================  =====================================
Item                        Value
==========================  =====================================
Die                         634.014 x 312.390 um
Band                        y 114.21 to 198.18 um (83.97 um)
Channels between tiles      10.0 um
Bank row                    four mirrored pairs, pin channels 12 um
Coefficient memory          10 um west of the bank row, pins west
Pins                        326 west, 130 east, clk at the
                            southwest corner on M7
==========================  =====================================

Results
-------

The run reported the figures below at the slow corner.

==========================  ==================  ====================
Figure                      Placement           Global route
==========================  ==================  ====================
Synthesized cells           34,101 (12.6k flops)
Placed standard cells       44,554, 6,632 um2 (14.4% of the band)
Setup WNS, scan_en free     -227 ps             -212.1 ps
Setup TNS, scan_en free                         -12.4 ns
Setup WNS, scan_en held 0   +24.2 ps
Overflow                                        0
==========================  ==================  ====================

Every failing path starts at ``scan_en``, which the flow leaves free and so
times at 1 GHz into the clock gates. The tile run met the same problem
(run 02) and took a multicycle of the shift period from ``scan_en`` in the
flow's copy of the constraints; the block's SDC needs the same.

The cut through the bank row (R8) carries 1,218 to 1,776 wires against 2,514
derated tracks per macro column, 48% to 71%, and the coefficient memory 45%::

  macro                        x_um    wires   tracks occupancy
  u_bank_3.u_sram             306.6     1657     2514       66%
  u_bank_6.u_sram             376.8     1776     2514       71%

The hottest strips run along both band edges over banks 3 to 6
(``kf_refit_congestion.png``).

Not done
--------

The block's own scan swap and stitch, its clock trunk and tree, timing repair,
detailed routing and IR analysis with real supply points were not run. The
synthesized count (34,101) was taken before the top's area changes of commit
e1be316, which a standalone synthesis puts at 27,470 cells.
