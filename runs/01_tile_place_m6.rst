Tile placement at six multipliers
=================================

The tile was synthesized at six multipliers (variant ``m6``) and placed with
``make tile-place``. The floorplan is sized from the synthesized area at 58%
utilization with 15% growth, so placement ends near 51%.

The table compares this run with the previous placement, which was made
before the step engine registered its issue operands.

============================  ===============  ===============
Figure                        older RTL        registered operands
============================  ===============  ===============
Die (um)                                       83.808 x 136.620
Cells                                          42,581 + 1,739 taps
Utilization                                    51.0%
SLVT cells                                     26.3%
Setup WNS, slow (ps)          -134.6           -25.4
Setup TNS, slow (ps)          -21,055          -355
Hold WNS, fast (ps)                            -1.8
============================  ===============  ===============

The older run failed on products issued from the context and operand
multiplexers in the issue cycle. With the operands registered, the worst
path starts at an operand register and ends in the first stage of a
multiply-add unit (``make tile-report``)::

  u_step/selected[3][2]$_DFF_P_/QN  u_step/g_unit[5].u_mac/sum_q[17]$_DFF_P_/D  -25.43
  u_step/selected[3][2]$_DFF_P_/QN  u_step/g_unit[5].u_mac/sum_q[19]$_DFF_P_/D  -25.06

Timing at placement uses an ideal clock and placement parasitics. The
remaining 25 ps was left to repair after the clock tree.
