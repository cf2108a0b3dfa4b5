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

# =============================================================================
# Faults
# =============================================================================
# The planted faults of release 1.0, measured again on the ECO layout and the
# patched copy, and the faults of the ECO's own checks. Each damages the RTL
# or a built file in sign-off's own copy of the project, by a relative path,
# and its command runs one own check alone.

# Four-state reset check, on the patched copy
[[fault]]
name    = "xcheck_dropped_reset"
patch   = "tests/cases/faults/xcheck_dropped_reset.patch"
build   = "make eco-src"
command = "make eco-xcheck"
says    = "XCHECK FAIL 200 of 200 cycles with an unknown control output"

# Floorplan check, on the ECO's routed DEF. The check also reads release
# 1.0's synthesis netlist, from which the outline was sized, and the copy of
# the build that the command makes for a fault leaves it out unless named.
[[fault]]
name    = "floorplan_macro_orient"
build   = "python3 tests/cases/faults/damage_def.py macro-orient build/eco/pnr/final.def"
command = "make -o build/eco/pnr/final.def floorplan-check FLOORPLAN_DEF=build/eco/pnr/final.def"
says    = "u_back_end.u_history.g_bank[5].u_bank.u_macro in the north band is FN, expected N"
needs   = ["build/eco/pnr/final.def", "build/synth/kohala_lzd.v"]

[[fault]]
name    = "floorplan_pin_edge"
build   = "python3 tests/cases/faults/damage_def.py pin-edge build/eco/pnr/final.def"
command = "make -o build/eco/pnr/final.def floorplan-check FLOORPLAN_DEF=build/eco/pnr/final.def"
says    = "core_rst_n is on the south edge, expected north"
needs   = ["build/eco/pnr/final.def", "build/synth/kohala_lzd.v"]

# Scan shift simulation
[[fault]]
name    = "scan_enable_tied"
build   = "python3 tests/cases/faults/tie_scan_enable.py build/eco/pnr/final.v build/eco/pnr/scan_chains.txt"
command = "make eco-scan-shift"
says    = "SCAN FAIL chains with errors: 3"
needs   = ["build/eco/pnr/final.v"]

# A chain one flop longer than the test sequence's shift (design review, E3)
[[fault]]
name    = "scan_chain_too_long"
build   = "python3 tests/cases/faults/long_chain.py build/eco/pnr/final.v build/eco/pnr/scan_chains.txt"
command = "make eco-scan-shift"
says    = "holds 988 flops, more than the 987 cycles that the test sequence shifts"
needs   = ["build/eco/pnr/final.v"]

# Cell check, on the ECO's routed DEF
[[fault]]
name    = "cells_hold_share"
build   = "python3 tests/cases/faults/damage_def.py hold-masters build/eco/pnr/final.def"
command = "make eco-cell-check THREADS=2"
says    = "CELL CHECK FAIL hold buffer area"
needs   = ["build/eco/pnr/final.def", "build/pnr/floorplan.odb"]

[[fault]]
name    = "cells_slvt_share"
build   = "python3 tests/cases/faults/damage_def.py slvt-masters build/eco/pnr/final.def"
command = "make eco-cell-check THREADS=2"
says    = "CELL CHECK FAIL SLVT share"
needs   = ["build/eco/pnr/final.def", "build/pnr/floorplan.odb"]

# Clock check, on the ECO's routed database
# Each damage moves clock buffers of the routed database to their regular-Vt
# twins. A cell of another drive strength would leave the routed wires short
# of its pins, and the extraction stops on such an open net. The ECO keeps
# the clock tree of release 1.0, so the buffers are the same.
[[fault]]
name    = "clock_insertion"
build   = "make damage-clock-vt THREADS=2 CLOCK_DB=build/eco/pnr/route.odb DAMAGE_INSTS='clkbuf_0_core_clk clkbuf_0__1112_ clock_offset_1624555 clock_offset_1724556 clock_offset_1824557' DAMAGE_OUT=build/eco/pnr/route.odb"
command = "make eco-clock-check THREADS=2 CLOCK_MODES=func"
says    = "CLOCK CHECK FAIL func insertion delay, max"
needs   = ["build/eco/pnr/route.odb"]

[[fault]]
name    = "clock_skew"
build   = "make damage-clock-vt THREADS=2 CLOCK_DB=build/eco/pnr/route.odb DAMAGE_INSTS='clkbuf_3_0__f__1112_ clkbuf_leaf_7__1112_ clkbuf_leaf_12__1112_ clkbuf_6_12__f__1112_ clkbuf_leaf_78__1112_' DAMAGE_OUT=build/eco/pnr/route.odb"
command = "make eco-clock-check THREADS=2 CLOCK_MODES=func"
says    = "CLOCK CHECK FAIL func skew without offset"
needs   = ["build/eco/pnr/route.odb"]

[[fault]]
name    = "clock_offset"
build   = "make damage-clock-vt THREADS=2 CLOCK_DB=build/eco/pnr/route.odb DAMAGE_INSTS='clock_offset_024539 clock_offset_124540' DAMAGE_OUT=build/eco/pnr/route.odb"
command = "make eco-clock-check THREADS=2 CLOCK_MODES=func"
says    = "CLOCK CHECK FAIL func offset 70 ps"
needs   = ["build/eco/pnr/route.odb"]

[[fault]]
name    = "clock_port_arrival"
build   = "make damage-clock-vt THREADS=2 CLOCK_DB=build/eco/pnr/route.odb DAMAGE_INSTS='clkbuf_0_core_clk clkbuf_0__1112_' DAMAGE_OUT=build/eco/pnr/route.odb"
command = "make eco-clock-check THREADS=2 CLOCK_MODES=func"
says    = "CLOCK CHECK FAIL func port-register mean, slow"
needs   = ["build/eco/pnr/route.odb"]

[[fault]]
name    = "clock_slew"
build   = "make damage-clock-vt THREADS=2 CLOCK_DB=build/eco/pnr/route.odb DAMAGE_INSTS=clock_offset_624545 DAMAGE_OUT=build/eco/pnr/route.odb"
command = "make eco-clock-check THREADS=2 CLOCK_MODES=shift"
says    = "CLOCK CHECK FAIL shift clock slew, slow"
needs   = ["build/eco/pnr/route.odb"]

# Clear-bound check, on the ECO's routed database. The planted fault stands
# for an ECO database that lacks the clear logic: release 1.0's.
[[fault]]
name    = "clear_bound_no_clear"
build   = "python3 tests/cases/faults/replace_file.py build/pnr/route.odb build/eco/pnr/route.odb"
command = "make eco-clear-bound THREADS=2"
says    = "CLEAR BOUND FAIL 0 cells match u_regs.clear_toggle*, expected 1"
needs   = ["build/pnr/route.odb", "build/eco/pnr/route.odb"]

# Hand-off views check, on the ECO's views
[[fault]]
name    = "lef_pin_off_plan"
build   = "python3 tests/cases/faults/lef_pin_east.py build/eco/views/kohala_lzd.lef"
command = "make eco-views-check"
says    = "1 pins off the plan: flit_valid planned [('west', 'M4')] found [('east', 'M4')]"
needs   = ["build/eco/pnr/final.def", "build/eco/pnr/final.gds", "build/eco/pnr/final.v", "build/eco/pnr/route.odb",
           "build/eco/views/kohala_lzd.gds", "build/eco/views/kohala_lzd.v", "build/eco/views/kohala_lzd_nominal_rc.spef",
           "build/eco/views/kohala_lzd_func_slow.lib", "build/eco/views/kohala_lzd_func_fast.lib",
           "build/eco/views/kohala_lzd_shift_slow.lib", "build/eco/views/kohala_lzd_shift_fast.lib"]

[[fault]]
name    = "model_period_above"
build   = "python3 tests/cases/faults/min_period_above.py build/eco/views/kohala_lzd_func_slow.lib"
command = "make eco-views-check"
says    = "core_clk rise_constraint 685.59 ps above the 678 ps period"
needs   = ["build/eco/pnr/final.def", "build/eco/pnr/final.gds", "build/eco/pnr/final.v", "build/eco/pnr/route.odb",
           "build/eco/views/kohala_lzd.gds", "build/eco/views/kohala_lzd.v", "build/eco/views/kohala_lzd_nominal_rc.spef",
           "build/eco/views/kohala_lzd_func_slow.lib", "build/eco/views/kohala_lzd_func_fast.lib",
           "build/eco/views/kohala_lzd_shift_slow.lib", "build/eco/views/kohala_lzd_shift_fast.lib"]

# Base rebuild against release 1.0
[[fault]]
name    = "base_differs"
build   = "python3 tests/cases/faults/append_line.py build/pnr/final.v"
command = "make base-compare"
says    = "build/pnr/final.v: FAILED"
needs   = ["build/pnr/final.def", "build/pnr/final.v", "build/pnr/final.gds"]

# ECO targets
[[fault]]
name    = "eco_base_cell_moved"
build   = "python3 tests/cases/faults/move_cell.py build/eco/pnr/final.def 'u_regs.request$_DFF_P_'"
command = "make eco-check"
says    = "FAIL  e.g. u_regs.request$_DFF_P_"
needs   = ["build/pnr/final.def", "build/eco/pnr/final.def", "build/eco/pnr/eco_counts.rpt"]
