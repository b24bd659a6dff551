# =============================================================================
# rdp_lp_bench.toml
# Derivative's RTL checks with the design's bench alone
# =============================================================================

# A release counts mutants with the design's own bench, without the pin
# checkers of the extra bench. CI runs the mutants of the derivative's RTL
# from this configuration so that it sees the release's count.
include = "signoff/rdp_lp.limits.toml"
design  = "lp/design.json"

related_clocks = [["core_clk", "axi_clk"]]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func"
sdc  = ["constraints/rdp_lp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rdp_lp_shift.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by location after global placement"
