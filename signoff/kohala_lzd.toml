# -----------------------------------------------------------------------------
# kohala_lzd.toml   Sign-off configuration of the block
# -----------------------------------------------------------------------------
include = "signoff/kohala_lzd.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/kohala_lzd.v"
def   = "build/pnr/final.def"
gds   = "build/pnr/final.gds"

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/kohala_lzd_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kohala_lzd_shift.sdc"]

# =============================================================================
# History macro
# =============================================================================
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# =============================================================================
# Scan
# =============================================================================
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# =============================================================================
# Coverage
# =============================================================================
[[coverage.exclude]]
module = "lzd_reset_sync"
text   = ["scan_mode ? rst_n_in : reset_released"]
reason = "scan_mode is 0 in functional mode; the synchronizer bypass serves scan shift only"
