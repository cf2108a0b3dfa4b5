# -----------------------------------------------------------------------------
# kohala_lzd_func.sdc   Functional mode timing constraints
# -----------------------------------------------------------------------------

# Times in ps and loads in fF, the units of the ASAP7 libraries.

# =============================================================================
# Clocks
# =============================================================================

create_clock -name core_clk -period 678  [get_ports core_clk]
create_clock -name cfg_clk  -period 5000 [get_ports cfg_clk]

set_clock_uncertainty -setup 20 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk cfg_clk}]

# Clock pins are held to the 60 ps that sign-off asks of them at the typical
# corner, at every corner, so the tree keeps sharp edges at the slow one too.
set_max_transition 60 -clock_path [all_clocks]

# Scan mode off, so the clock muxes pass core_clk and cfg_clk.
set_case_analysis 0 [get_ports scan_mode]
# Shift off, so the clock gates follow their stage enables.
set_case_analysis 0 [get_ports scan_en]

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
# core_clk interfaces
# =============================================================================

# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# West edge: flit input, link retry logic, credit return
set_input_delay  {*}$core_outside -max 305 [get_ports flit_*]
set_input_delay  {*}$core_outside -min 0   [get_ports flit_*]
set_input_delay  {*}$core_outside -max 340 [get_ports retry_*]
set_input_delay  {*}$core_outside -min 0   [get_ports retry_*]
set_output_delay {*}$core_outside -max 270 [get_ports credit_*]
set_output_delay {*}$core_outside -min 0   [get_ports credit_*]

# East edge: output link and its ready
set_input_delay  {*}$core_outside -max 305 [get_ports -filter "direction == input" out_*]
set_input_delay  {*}$core_outside -min 0   [get_ports -filter "direction == input" out_*]
set_output_delay {*}$core_outside -max 270 [get_ports -filter "direction == output" out_*]
set_output_delay {*}$core_outside -min 0   [get_ports -filter "direction == output" out_*]

# South edge: scan chains 0 to 14 hold core_clk flops
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay  {*}$core_outside 0 $core_scan_in
set_output_delay {*}$core_outside 0 $core_scan_out

# Chain 15 starts with the cfg_clk flops and ends with core_clk flops behind
# a lockup latch, so its input is timed on cfg_clk and its output on
# core_clk, and no scan port makes a crossing between the two clocks.
set cfg_outside [at_mean_arrival cfg_clk]
set_input_delay  {*}$cfg_outside 0 [get_ports {scan_in[15]}]

# The chains are stitched after global placement. Before that the scan ports
# reach nothing, so the two cuts below are made only once they do.
if {[llength [get_fanout -from [get_ports scan_in*] -endpoints_only]] > 0} {
    # With scan_en held 0 no flop captures a scan input. Shift mode times it.
    set_false_path -from [get_ports scan_in*]
    # The scan outputs carry no functional data while scan_en is held 0.
    set_false_path -to [get_ports scan_out*]
}

# Core reset
# The raw reset is asserted asynchronously at the reset synchronizer. It is
# bounded to one core_clk period so that its release meets recovery there.
set_max_delay 678 -ignore_clock_latency -from [get_ports core_rst_n]
# The raw reset is asynchronous to core_clk, so it has no hold relation.
set_false_path -hold -from [get_ports core_rst_n]

# =============================================================================
# cfg_clk interfaces
# =============================================================================

# South edge: four-phase register port
set_input_delay  {*}$cfg_outside -max 2000 [get_ports -filter "direction == input" reg_*]
set_input_delay  {*}$cfg_outside -min 0    [get_ports -filter "direction == input" reg_*]
set_output_delay {*}$cfg_outside -max 2000 [get_ports -filter "direction == output" reg_*]
set_output_delay {*}$cfg_outside -min 0    [get_ports -filter "direction == output" reg_*]

# Register port reset
# The raw reset is asserted asynchronously at the reset synchronizer. It is
# bounded to one cfg_clk period so that its release meets recovery there.
set_max_delay 5000 -ignore_clock_latency -from [get_ports cfg_rst_n]
# The raw reset is asynchronous to cfg_clk, so it has no hold relation.
set_false_path -hold -from [get_ports cfg_rst_n]

# =============================================================================
# Crossings between cfg_clk and core_clk
# =============================================================================

# ENABLE crosses through a two-stage synchronizer and HIST_SIZE as held data
# qualified by it. Both are bounded to one core_clk period, so the held value
# has settled well before the synchronized enable loads it.
set_max_delay 678 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so the crossing has no hold relation.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# The sticky status bits and IDLE cross one by one through two-stage
# synchronizers. The bound keeps each wire short, so the first stage keeps
# nearly the whole cfg_clk period to resolve.
set_max_delay 678 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# The clocks are asynchronous, so the crossing has no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
