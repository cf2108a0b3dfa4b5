# -----------------------------------------------------------------------------
# place.tcl   Global placement, scan stitching and legal placement
# -----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/scan.tcl
set_thread_count $thread_count

set result_dir $::env(RESULT_DIR)

foreach liberty $liberty_files {
  read_liberty $liberty
}
read_db $result_dir/pdn.odb
read_sdc $::env(SDC_FILE)

# The layout times scan_en as a free input, so that its net gets a buffer tree
# and the scan paths get hold repair. Sign-off holds it by case analysis.
unset_case_analysis [get_ports scan_en]
source $wire_rc_script

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_dont_use $dont_use_cells

# =============================================================================
# First global placement and scan chains
# =============================================================================

global_placement -density $place_density

stitch_scan_chains $result_dir/scan_chains.txt

# =============================================================================
# Second global placement
# =============================================================================

global_placement -incremental -timing_driven -routability_driven -density $place_density

# =============================================================================
# Repair
# =============================================================================

estimate_parasitics -placement
repair_design

# Setup repair with ideal clocks: sizing and buffering on the paths that the
# placement leaves long, ahead of the clock tree.
repair_timing -setup -setup_margin $place_setup_margin

# Every tie load gets its own tie cell beside it, instead of one net across
# the die (the macros' write masks are tied high).
set tie_ports {}
foreach inst [[ord::get_db_block] getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match TIE* $cell]} {
    set lib_cell [lindex [get_lib_cells */$cell] 0]
    set library  [get_name [get_property $lib_cell library]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend tie_ports $library/$cell/[[$iterm getMTerm] getName]
      }
    }
  }
}
foreach port [lsort -unique $tie_ports] {
  repair_tie_fanout -separation 0.5 $port
}

# =============================================================================
# Spare cells
# =============================================================================

# Inserted after the tie repair, which would split their tie nets, and ahead
# of the legal placement, which gives them their sites.
source $flow_dir/spares.tcl

# =============================================================================
# Legal placement
# =============================================================================

detailed_placement
foreach inst $spare_cells {
  $inst setPlacementStatus FIRM
}
optimize_mirroring
check_placement -verbose

write_db  $result_dir/placed.odb
write_def $result_dir/placed.def
write_verilog $result_dir/placed.v

# =============================================================================
# Reports
# =============================================================================

report_design_area
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -sort_by_slack -group_path_count 10 -format end
report_checks -path_delay max -sort_by_slack -group_path_count 3 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout

# Trial global route, to judge the channel mouths. Its result is not kept.
global_route -allow_congestion -congestion_report_file $result_dir/congestion.rpt
