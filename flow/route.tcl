# -----------------------------------------------------------------------------
# route.tcl   Detailed routing, routed repair and fill cells
# -----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

set result_dir $::env(RESULT_DIR)

open_layout $result_dir/grt.odb 1
source $flow_dir/reset_select.tcl
source $flow_dir/output_buffers.tcl
source $flow_dir/clock_drive.tcl

# =============================================================================
# Detailed route
# =============================================================================

proc route_detailed {} {
  detailed_route \
    -output_drc     $::result_dir/route_drc.rpt \
    -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
    -top_routing_layer    [lindex [split $::signal_layers -] 1]
}

route_detailed

# =============================================================================
# Routed repair
# =============================================================================

# Without a tool step of its own, timing is repaired on the extracted wires
# and the touched nets are routed again.
if {[flow_hook routed_repair] ne "done"} {
  extract_parasitics -ext_model_file $extraction_rules
  global_route -start_incremental
  repair_timing -setup -setup_margin $routed_setup_margin
  repair_timing -hold  -hold_margin  $routed_hold_margin
  detailed_placement
  global_route -end_incremental
  route_detailed
}

source $flow_dir/hold_cells.tcl

# =============================================================================
# Fill cells
# =============================================================================

filler_placement $filler_cells
global_connect
check_placement -verbose
check_antennas -report_file $result_dir/antenna.rpt

write_db      $result_dir/route.odb
write_def     $result_dir/final.def
write_verilog $result_dir/final.v

# =============================================================================
# Reports
# =============================================================================

extract_parasitics -ext_model_file $extraction_rules
write_spef $result_dir/final.spef
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -sort_by_slack -group_path_count 10 -format end
report_checks -path_delay min -sort_by_slack -group_path_count 10 -format end
report_checks -path_delay max -sort_by_slack -group_path_count 3 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
