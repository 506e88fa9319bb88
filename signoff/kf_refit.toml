# ============================================================================
# kf_refit.toml : sign-off configuration of the kf_refit block
# ============================================================================

include = "signoff/kf_refit.limits.toml"
design  = "designs/kf_refit.json"

# Flow variants of the top and of the hardened tile it places
[vars]
variant      = "base"
tile_variant = "m6"

[files]
synth = "build/flow/kf_refit/results/asap7/kf_refit/$variant/1_2_yosys.v"
odb   = "build/flow/kf_refit/results/asap7/kf_refit/$variant/6_final.odb"
gds   = "build/flow/kf_refit/results/asap7/kf_refit/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kf_refit_func.sdc", "constraints/kf_refit_func_scan.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kf_refit_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Stub banks and coefficient memory, typical view only, no layout of their own
[[macro]]
name  = "fakeram_256x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["rtl/sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["rtl/sim/fakeram7_64x256.sv"]

# The hardened tile, views written one corner per session
[[macro]]
name  = "kf_tile"
lef   = "build/flow/kf_tile/views/$tile_variant/kf_tile.lef"
gds   = "build/flow/kf_tile/results/asap7/kf_tile/$tile_variant/6_final.gds"
# The tile's whole sign-off run, made with --out build/signoff-tile-VARIANT
report = "build/signoff-tile-$tile_variant/report.json"
model = ["rtl/kf_pkg.sv", "rtl/kf_schedule_pkg.sv", "rtl/kf_mac.sv", "rtl/kf_step.sv",
         "rtl/kf_clock_gate.sv", "rtl/kf_tile_context.sv", "rtl/kf_tile_control.sv",
         "rtl/kf_tile.sv"]

[macro.lib]
slow    = "build/flow/kf_tile/views/$tile_variant/kf_tile_slow.lib"
typical = "build/flow/kf_tile/views/$tile_variant/kf_tile_typical.lib"
fast    = "build/flow/kf_tile/views/$tile_variant/kf_tile_fast.lib"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["result_data[101]", "result_data[102]", "result_data[103]",
          "result_data[104]", "result_data[105]", "result_data[106]",
          "result_data[107]", "result_data[108]", "result_data[109]",
          "result_data[110]", "result_data[111]", "result_data[112]",
          "result_data[113]", "result_data[114]", "result_data[115]",
          "result_data[116]", "result_data[117]", "result_data[118]",
          "result_data[119]", "result_data[120]", "result_data[121]",
          "result_data[122]", "result_data[123]", "result_data[124]",
          "result_data[125]", "result_data[126]", "result_data[127]"]
reason = "bits 127 to 101 of the result word are zero by definition"

[[allow]]
what   = "unread_input"
names  = ["candidate_data[188]", "candidate_data[189]"]
reason = "bits 189 and 188 of a candidate word are reserved, sent as 0"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "the flow swaps the top's flip-flops for scan flip-flops and stitches them between tile i's last scan output and scan_out[i], which it rewires; scan_in and the tiles' scan inputs keep the connections of the RTL"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n is asynchronous at the pin; two plain flip-flops sample it for assertion and release"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode passes rst_n around the synchronizer as a tester pin that is static while the chains shift"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_tile_*.scan_in"]
modes  = ["func"]
reason = "func mode holds scan_en at 0, so the SI pins that scan_in reaches capture nothing (make check-scan-in-func), and its paths are cut in this mode"
