# ============================================================================
# kf_tile.toml : sign-off configuration of the kf_tile hard macro
# ============================================================================

include = "signoff/kf_tile.limits.toml"
design  = "designs/kf_tile.json"

# Flow variant of the tile runs, one per multiplier count
[vars]
variant = "m6"

[files]
synth = "build/flow/kf_tile/results/asap7/kf_tile/$variant/1_2_yosys.v"
odb   = "build/flow/kf_tile/results/asap7/kf_tile/$variant/6_final.odb"
gds   = "build/flow/kf_tile/results/asap7/kf_tile/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kf_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kf_tile_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every tile port is registered on both sides. The top keeps 65% of the
# period for its register, band wire and repeaters, and the tile the rest.
[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps the flip-flops for scan flip-flops and stitches four chains after floorplanning"
