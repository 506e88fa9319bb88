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

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["refit_data[101]", "refit_data[102]", "refit_data[103]",
          "refit_data[104]", "refit_data[105]", "refit_data[106]",
          "refit_data[107]", "refit_data[108]", "refit_data[109]",
          "refit_data[110]", "refit_data[111]", "refit_data[112]",
          "refit_data[113]", "refit_data[114]", "refit_data[115]",
          "refit_data[116]", "refit_data[117]", "refit_data[118]",
          "refit_data[119]", "refit_data[120]", "refit_data[121]",
          "refit_data[122]", "refit_data[123]", "refit_data[124]",
          "refit_data[125]", "refit_data[126]", "refit_data[127]"]
reason = "bits 127 to 101 of the result word are zero by definition"

[[allow]]
what   = "unread_input"
names  = ["response_data[48]", "response_data[49]", "response_data[50]",
          "response_data[51]", "response_data[52]", "response_data[53]",
          "response_data[54]", "response_data[55]", "response_data[56]",
          "response_data[57]", "response_data[58]", "response_data[59]",
          "response_data[60]", "response_data[61]", "response_data[62]",
          "response_data[63]"]
reason = "stub bits 62 to 48 are reserved, and the start flag in bit 63 is read by the top's stub write path only"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# A held stub issued one cycle late: 22-cycle steps in both late-stub runs
[[fault]]
name  = "issue_late_delayed"
patch = "tests/cases/tile_issue_late.patch"
fails = "bench:run/test=delayed,seed=3"

[[fault]]
name  = "issue_late_late"
patch = "tests/cases/tile_issue_late.patch"
fails = "bench:run/test=late,seed=4"
