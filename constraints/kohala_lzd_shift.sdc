# -----------------------------------------------------------------------------
# kohala_lzd_shift.sdc   Scan shift mode timing constraints
# -----------------------------------------------------------------------------

# Times in ps and loads in fF, the units of the ASAP7 libraries.

# =============================================================================
# Clocks
# =============================================================================

create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 20 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

# Clock pins are held to the 60 ps that sign-off asks of them at the typical
# corner, at every corner, so the tree keeps sharp edges at the slow one too.
set_max_transition 60 -clock_path [all_clocks]

# Scan mode on, so both clock muxes pass scan_clk and the reset synchronizers
# are bypassed.
set_case_analysis 1 [get_ports scan_mode]
# Shift on, so every clock gate is open and every scan flop takes its scan
# input.
set_case_analysis 1 [get_ports scan_en]
# The tester holds the core reset released while the chains shift, since the
# bypassed reset would otherwise reach the control flops directly.
set_case_analysis 1 [get_ports core_rst_n]
# The register port reset is held released for the same reason.
set_case_analysis 1 [get_ports cfg_rst_n]

# =============================================================================
# Port environment and derates
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The history macro has only a typical view, so its delays get 10% each way
# and its setup and hold checks grow by 10%. Setup reads the late check
# factor and hold the early one, so both check factors are above 1.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

# =============================================================================
# scan_clk interfaces
# =============================================================================

# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# South edge: scan chains
set_input_delay  {*}$scan_outside -max 2000 [get_ports scan_in*]
set_input_delay  {*}$scan_outside -min 0    [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0    [get_ports scan_out*]

# The functional ports keep their budgets in shift mode. Their registers run
# on scan_clk here, so the budgets are timed against it.

# West edge: flit input, link retry logic, credit return
set_input_delay  {*}$scan_outside -max 305 [get_ports flit_*]
set_input_delay  {*}$scan_outside -min 0   [get_ports flit_*]
set_input_delay  {*}$scan_outside -max 340 [get_ports retry_*]
set_input_delay  {*}$scan_outside -min 0   [get_ports retry_*]
set_output_delay {*}$scan_outside -max 270 [get_ports credit_*]
set_output_delay {*}$scan_outside -min 0   [get_ports credit_*]

# East edge: output link and its ready
set_input_delay  {*}$scan_outside -max 305 [get_ports -filter "direction == input" out_*]
set_input_delay  {*}$scan_outside -min 0   [get_ports -filter "direction == input" out_*]
set_output_delay {*}$scan_outside -max 270 [get_ports -filter "direction == output" out_*]
set_output_delay {*}$scan_outside -min 0   [get_ports -filter "direction == output" out_*]

# South edge: four-phase register port
set_input_delay  {*}$scan_outside -max 2000 [get_ports -filter "direction == input" reg_*]
set_input_delay  {*}$scan_outside -min 0    [get_ports -filter "direction == input" reg_*]
set_output_delay {*}$scan_outside -max 2000 [get_ports -filter "direction == output" reg_*]
set_output_delay {*}$scan_outside -min 0    [get_ports -filter "direction == output" reg_*]
