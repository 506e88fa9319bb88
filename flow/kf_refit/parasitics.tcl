# ============================================================================
# parasitics.tcl : kf_refit wire estimates with clocks on M4
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The clock nets route on M4 and M5 with detours, and came 67 to 133 ps
# later than their estimate as M6 (run 10), so the tree is built and
# balanced on M4's resistance
set_wire_rc -clock -layer M4
