# -----------------------------------------------------------------------------
# kohala_lzd_eco.toml   Sign-off configuration of the STATUS clear ECO
# -----------------------------------------------------------------------------
include = "signoff/kohala_lzd.limits.toml"
design  = "eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/kohala_lzd.v"
def   = "build/eco/pnr/final.def"
gds   = "build/eco/pnr/final.gds"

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

# =============================================================================
# Structure
# =============================================================================
[[allow]]
what   = "unread_input"
names  = [
          "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]",
          "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]",
          "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register is wider than 15 bits (HIST_SIZE 14:0, CTRL bit 0), so write data bits 31:15 are ignored, as the Kohala-LZD Interface, section 8, states"

# =============================================================================
# Crossings
# =============================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.ctrl_enable", "u_regs.idle_core", "u_regs.status_core"]
reason = "ENABLE to core_clk, and IDLE and the six sticky status bits to cfg_clk, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.clear_toggle"]
reason = "each STATUS write flips the toggle, which reaches core_clk through a two-stage synchronizer; the core applies a clear at each change it sees"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.clear_mask"]
to     = ["u_regs.status_core"]
reason = "the clear mask is loaded at the edge that flips the toggle and held until the next STATUS write, at least four cfg_clk cycles later; the core uses it only in the cycle in which it sees the synchronized toggle change"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.hist_size_cfg"]
to     = ["u_regs.hist_size"]
reason = "HIST_SIZE is held while ENABLE is 1 and loaded into the core copy only at the edge where the synchronized ENABLE starts the core"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
reason = "the raw core reset reaches only the two stages of its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
to     = ["u_cfg_reset_sync.u_stage1", "u_cfg_reset_sync.u_stage2"]
reason = "the raw register port reset enters its two-stage synchronizer"

[[crossing]]
scheme = "other"
from   = ["cfg_rst_n"]
reason = "the register port reset is asserted asynchronously through the synchronizer's set pin, and ENABLE has an asynchronous clear from the synchronized reset so that the core sees it fall with cfg_clk stopped; every cfg_clk register is released by the synchronizer's second stage, on cfg_clk"

# =============================================================================
# Frozen layout
# =============================================================================
[frozen]
start  = "build/pnr/final.def"
keep   = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
          "u_regs._326_", "u_regs._327_", "u_regs._328_", "u_regs._344_", "u_regs._345_", "u_regs._346_",
          "u_regs.clear_toggle$_DFFE_PP_",
          "u_regs.clear_mask[0]$_DFFE_PP_", "u_regs.clear_mask[1]$_DFFE_PP_", "u_regs.clear_mask[2]$_DFFE_PP_",
          "u_regs.clear_mask[3]$_DFFE_PP_", "u_regs.clear_mask[4]$_DFFE_PP_", "u_regs.clear_mask[5]$_DFFE_PP_",
          "u_regs.u_clear_sync.data_sync_stage1$_SDFF_PP0_", "u_regs.u_clear_sync.data_sync_stage2$_SDFF_PP0_",
          "u_regs.clear_seen$_DFF_P_"]
reason = "The STATUS clear ECO changes the frozen layout in three ways. The six status_core data gates of u_regs that lost all their loads to the new data cone were swept. The ten new flops of the clear (clear_toggle, clear_mask, both u_clear_sync stages and clear_seen) are new sinks on existing u_regs leaf nets, and no tree cell was added or moved. The fill cells around u_regs were taken out for the new cells and laid again afterwards. The placement item does not count fill, so the fillers need no entry."
