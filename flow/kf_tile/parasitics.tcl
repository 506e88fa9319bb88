# ============================================================================
# parasitics.tcl : kf_tile wire estimates, clock on M5
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

set_wire_rc -clock -layer M5
