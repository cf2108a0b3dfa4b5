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
# Registers that synthesis recodes
# =============================================================================
# Synthesis joins registers that are equal to others or constant. In the token
# parser's whole-array registers it joined some bits and names the rest by
# element (loop_after[1][10]), where the RTL gives one flat index
# (loop_after[42]), and the rtl check paired none of them: 3,569 registers'
# next states then read as different (run signoff-10). The netlist of the RES
# stage also joins or renames bits of loop_token_copy, lane_start (token_start
# in the netlist) and the FIFO read pointer, which the check left unpaired in
# the same way (run rtl-1). What these registers feed rests on the check's
# random runs; the equivalence check proves the final netlist against the
# synthesized one register by register.
[[retimed]]
registers = ["u_front_end.u_parser.pre2_next", "u_front_end.u_parser.loop_after",
             "u_front_end.u_parser.loop_select", "u_front_end.u_parser.next_comb[191]",
             "u_front_end.u_parser.next_comb[569]", "u_front_end.u_parser.next_comb[767]",
             "u_front_end.u_parser.loop_token_copy", "u_front_end.u_parser.lane_start",
             "u_front_end.u_ingress.read_pointer"]
reason = "synthesis joins equal and constant bits of these registers and names the rest by element, so the rtl check finds no partner for them"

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
# Scan lockup
# =============================================================================
[[allow]]
what   = "latch"
names  = ["scan_lockup_15"]
reason = "lockup latch of scan chain 15 between its cfg_clk and core_clk flops (Kohala-LZD Integration Notes, scan chains); transparent while cfg_clk is low, it drives only the scan input of the next flop"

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

# =============================================================================
# Margins
# =============================================================================
# Flat timing at the chip reads hold inside an ASAP7 block 4 to 6 ps worse
# than the block alone, and the chip cannot repair inside it, so the block
# keeps 6 ps of hold and 5 ps of setup in both modes at every corner.
[[goal]]
figure = "setup_slack_ns"
min    = 0.005

[[goal]]
figure = "hold_slack_ns"
min    = 0.006

# =============================================================================
# Faults
# =============================================================================
# Each fault damages the RTL or a built file in sign-off's own copy of the
# project, by a relative path, and its command runs one own check alone.

# Four-state reset check
[[fault]]
name    = "xcheck_dropped_reset"
patch   = "tests/cases/faults/xcheck_dropped_reset.patch"
command = "make xcheck"
says    = "XCHECK FAIL 200 of 200 cycles with an unknown control output"

# Floorplan check, on the placed DEF. The check also reads the synthesis
# netlist, from which the outline was sized, and the copy of the build that
# the command makes for a fault leaves it out unless named.
[[fault]]
name    = "floorplan_macro_orient"
build   = "python3 tests/cases/faults/damage_def.py macro-orient build/pnr/placed.def"
command = "make -o build/pnr/placed.def floorplan-check"
says    = "u_back_end.u_history.g_bank[5].u_bank.u_macro in the north band is FN, expected N"
needs   = ["build/pnr/placed.def", "build/synth/kohala_lzd.v"]

[[fault]]
name    = "floorplan_pin_edge"
build   = "python3 tests/cases/faults/damage_def.py pin-edge build/pnr/placed.def"
command = "make -o build/pnr/placed.def floorplan-check"
says    = "core_rst_n is on the south edge, expected north"
needs   = ["build/pnr/placed.def", "build/synth/kohala_lzd.v"]

# Scan shift simulation
[[fault]]
name    = "scan_enable_tied"
build   = "python3 tests/cases/faults/tie_scan_enable.py build/pnr/final.v build/pnr/scan_chains.txt"
command = "make scan-shift"
says    = "SCAN FAIL chains with errors"
needs   = ["build/pnr/final.v"]

# A chain one flop longer than the 985-flop limit (design review, E3 and S1)
[[fault]]
name    = "scan_chain_too_long"
build   = "python3 tests/cases/faults/long_chain.py build/pnr/final.v build/pnr/scan_chains.txt"
command = "make scan-shift"
says    = "holds 986 flops, above the limit of 985"
needs   = ["build/pnr/final.v"]

# Cell check
[[fault]]
name    = "cells_hold_share"
build   = "python3 tests/cases/faults/damage_def.py hold-masters build/pnr/final.def"
command = "make cell-check THREADS=2"
says    = "CELL CHECK FAIL hold buffer area"
needs   = ["build/pnr/final.def", "build/pnr/floorplan.odb"]

[[fault]]
name    = "cells_slvt_share"
build   = "python3 tests/cases/faults/damage_def.py slvt-masters build/pnr/final.def"
command = "make cell-check THREADS=2"
says    = "CELL CHECK FAIL SLVT share"
needs   = ["build/pnr/final.def", "build/pnr/floorplan.odb"]

# Clock check
# Each damage moves clock buffers of the routed database to their regular-Vt
# twins. A cell of another drive strength would leave the routed wires short
# of its pins, and the extraction stops on such an open net.
[[fault]]
name    = "clock_insertion"
build   = "make damage-clock-vt THREADS=2 DAMAGE_INSTS='clkbuf_0_core_clk clkbuf_0__1122_ clock_offset_1631605 clock_offset_1731606 clock_offset_1831607' DAMAGE_OUT=build/pnr/route.odb"
command = "make clock-check THREADS=2 CLOCK_MODES=func"
says    = "CLOCK CHECK FAIL func insertion delay, max"
needs   = ["build/pnr/route.odb"]

[[fault]]
name    = "clock_skew"
build   = "make damage-clock-vt THREADS=2 DAMAGE_INSTS='clkbuf_3_0__f__1122_ clkbuf_4_4_0__1122_ clkbuf_5_1__f__1122_ clkbuf_6_1__f__1122_ clkbuf_leaf_70__1122_' DAMAGE_OUT=build/pnr/route.odb"
command = "make clock-check THREADS=2 CLOCK_MODES=func"
says    = "CLOCK CHECK FAIL func skew without offset"
needs   = ["build/pnr/route.odb"]

[[fault]]
name    = "clock_offset"
build   = "make damage-clock-vt THREADS=2 DAMAGE_INSTS='clock_offset_031589 clock_offset_131590 clock_offset_231591 clock_offset_331592' DAMAGE_OUT=build/pnr/route.odb"
command = "make clock-check THREADS=2 CLOCK_MODES=func"
says    = "CLOCK CHECK FAIL func offset 70 ps"
needs   = ["build/pnr/route.odb"]

[[fault]]
name    = "clock_port_arrival"
build   = "make damage-clock-vt THREADS=2 DAMAGE_INSTS='clkbuf_0_core_clk clkbuf_0__1122_' DAMAGE_OUT=build/pnr/route.odb"
command = "make clock-check THREADS=2 CLOCK_MODES=func"
says    = "CLOCK CHECK FAIL func port-register mean, slow"
needs   = ["build/pnr/route.odb"]

[[fault]]
name    = "clock_slew"
build   = "make damage-clock-vt THREADS=2 DAMAGE_INSTS=clock_offset_5131640 DAMAGE_OUT=build/pnr/route.odb"
command = "make clock-check THREADS=2 CLOCK_MODES=shift"
says    = "CLOCK CHECK FAIL shift clock slew, slow"
needs   = ["build/pnr/route.odb"]

# Clear-bound check. The damage renames the clear's toggle flop, which stands
# for a layout without the clear logic. Make reads $$ as one $.
[[fault]]
name    = "clear_bound_no_clear"
build   = "make damage-rename THREADS=2 DAMAGE_INSTS='u_regs.clear_toggle$$_DFFE_PP_' DAMAGE_OUT=build/pnr/route.odb"
command = "make clear-bound THREADS=2"
says    = "CLEAR BOUND FAIL 0 cells match u_regs.clear_toggle*, expected 1"
needs   = ["build/pnr/route.odb"]

# Spare check. The damage moves one spare input from its group's tie net to a
# logic net.
[[fault]]
name    = "spares_input_retied"
build   = "python3 tests/cases/faults/damage_def.py spare-retie build/pnr/final.def"
command = "make spare-check"
says    = "SPARE CHECK FAIL"
needs   = ["build/pnr/final.def"]

# Hand-off views check
[[fault]]
name    = "lef_pin_off_plan"
build   = "python3 tests/cases/faults/lef_pin_east.py build/views/kohala_lzd.lef"
command = "make views-check"
says    = "1 pins off the plan: flit_valid planned [('west', 'M4')] found [('east', 'M4')]"
needs   = ["build/pnr/final.def", "build/pnr/final.gds", "build/pnr/final.v", "build/pnr/route.odb",
           "build/views/kohala_lzd.gds", "build/views/kohala_lzd.v", "build/views/kohala_lzd_nominal_rc.spef",
           "build/views/kohala_lzd_func_slow.lib", "build/views/kohala_lzd_func_fast.lib",
           "build/views/kohala_lzd_shift_slow.lib", "build/views/kohala_lzd_shift_fast.lib"]

[[fault]]
name    = "model_period_above"
build   = "python3 tests/cases/faults/min_period_above.py build/views/kohala_lzd_func_slow.lib"
command = "make views-check"
says    = "core_clk rise_constraint 685.59 ps above the 678 ps period"
needs   = ["build/pnr/final.def", "build/pnr/final.gds", "build/pnr/final.v", "build/pnr/route.odb",
           "build/views/kohala_lzd.gds", "build/views/kohala_lzd.v", "build/views/kohala_lzd_nominal_rc.spef",
           "build/views/kohala_lzd_func_slow.lib", "build/views/kohala_lzd_func_fast.lib",
           "build/views/kohala_lzd_shift_slow.lib", "build/views/kohala_lzd_shift_fast.lib"]
