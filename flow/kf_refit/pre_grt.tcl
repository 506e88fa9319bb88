# ============================================================================
# pre_grt.tcl : kf_refit global-route capacity per layer
# ============================================================================

# The platform reserves 25% of every layer. With that, run 09 overflowed by
# one or two tracks in 46 gcells around the crossbar in the band's middle
# (M4 66, M6 18), while M7 carried 1.2% of its tracks and the layers as a
# whole 15.9%. The lower layers keep the platform's share for pin access;
# M4 to M7, which carry the band's long buses, give up less.
#
# On the shorter tile of run 12 (block 349.110 um high) run 13 overflowed in
# 20 gcells over bank 5 (x 407 to 419 um, across the bank row), 16 of its 29
# overflows on M6 and 8 on M4, at 19.3% and 25.1% use of those layers, and
# the flow's incremental route after power recovery stopped on it
# (GRT-0116). M4 to M7 now give up 5%.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.05
