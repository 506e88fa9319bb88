# ============================================================================
# top_trunk_rule.tcl : wire widths and spacings of the block's clock trunk
# ============================================================================

# Read by top_clock_trunk.tcl, which makes the rule before the clock tree is
# built, and by eco.tcl, which sets an existing rule of a routed block to
# these values before its route. The trunk takes three times the minimum
# width on M4 to M7: the deck forbids a width that is an even multiple of
# the minimum on these layers (M4.W.3 to M7.W.3). Twice the width gave 12
# markers on M4 and M5 in run 21 and 4 on M6 in run 22.
set trunk_rule_width   {M1:M3 0.018 M4:M5 0.072 M6:M7 0.096}
set trunk_rule_spacing {M1:M3 0.018 M4:M5 0.024 M6:M7 0.032}
