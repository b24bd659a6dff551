# =============================================================================
# rdp.toml
# Sign-off configuration of the rdp block
# =============================================================================

include = "signoff/rdp.limits.toml"
design  = "design.json"

related_clocks = [["core_clk", "axi_clk"]]

# =============================================================================
# Built files
# =============================================================================

[files]
synth = "build/synth/rdp.v"
def   = "build/flow/final.def"
gds   = "build/flow/rdp.gds"

# =============================================================================
# Macros
# =============================================================================

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/rdp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rdp_shift.sdc"]

# =============================================================================
# Crossings
# =============================================================================

# In shift mode test_mode bypasses both synchronizers, so each reset pin
# reaches its domain's flops directly and scan controls them.
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "axi_rst_n"]
modes  = ["shift"]
reason = "test_mode routes each reset pin around its synchronizer for scan"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "each reset pin enters a two-stage synchronizer of its own domain"

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by location after global placement"

# =============================================================================
# Power
# =============================================================================

[power]
workload = "test=workload"
