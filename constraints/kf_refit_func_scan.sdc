# ============================================================================
# kf_refit_func_scan.sdc : functional mode, scan input exception
# ============================================================================

# Read after kf_refit_func.sdc by sign-off, the flat timing check and the
# hand-off SDC of this mode, never by the flow, which repairs scan_in in
# both modes, nor by the timing models, which keep scan_in's arcs.

# ----------------------------------------------------------------------------
# Scan inputs
# ----------------------------------------------------------------------------

# scan_in[k] reaches only the SI pin of the first flip-flop of tile k's
# first chain, and that flip-flop's SE comes from scan_en, which this mode
# holds at 0, so nothing that scan_in carries is captured here and its
# paths are cut. The shift mode times them. make check-scan-in-func proves
# both conditions on the routed netlists.
set_false_path -from [get_ports {scan_in[*]}]
