# -----------------------------------------------------------------------------
# eco_final.tcl   ECO timing repair, fill cells and results
# -----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

set result_dir $::env(RESULT_DIR)

open_layout $result_dir/eco_routed.odb 1
set block [ord::get_db_block]

# =============================================================================
# ECO endpoints
# =============================================================================

set stream [open $result_dir/eco_cells.txt]
while {[gets $stream line] >= 0} {
  if {$line ne "" && ![string match #* $line]} {
    set new($line) 1
  }
}
close $stream

# Data and scan pins of the new flops, and of the base flops that a new cell
# drives (status_core and the flops behind each inserted scan flop).
set endpoints {}
foreach name [array names new] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal] && [[$inst getMaster] isSequential]} {
      lappend endpoints "$name/[[$iterm getMTerm] getName]"
    }
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach load [$net getITerms] {
      set peer [$load getInst]
      if {[$load isInputSignal] && [[$peer getMaster] isSequential] && ![info exists new([$peer getName])]} {
        lappend endpoints "[$peer getName]/[[$load getMTerm] getName]"
      }
    }
  }
}
set endpoints [lsort -unique $endpoints]
puts "ECO: [llength $endpoints] endpoints of the ECO's paths"

# Worst slack of an endpoint over every scene, both modes at both corners.
proc endpoint_slack {endpoint kind} {
  set worst 1e9
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    foreach path [find_timing_paths -to [get_pins $endpoint] -path_delay $kind -scenes $scene] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

proc report_endpoints {title} {
  set worst_max 1e9
  set worst_min 1e9
  foreach endpoint $::endpoints {
    set worst_max [expr {min($worst_max, [endpoint_slack $endpoint max])}]
    set worst_min [expr {min($worst_min, [endpoint_slack $endpoint min])}]
  }
  puts [format "ECO: %s, ECO endpoints worst setup %.2f ps, worst hold %.2f ps" $title $worst_max $worst_min]
}

# =============================================================================
# Repair on the ECO's paths
# =============================================================================

# Both modes at both corners are timed, with scan_en free as in the flow.
# Every base cell stays where it is and keeps its size, so the release
# layout's own paths keep their signed-off figures.
set locked {}
foreach inst [$block getInsts] {
  if {![info exists new([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

extract_parasitics -ext_model_file $extraction_rules
report_endpoints "routed"

# Setup is repaired on the new cells alone: every other cell is held from
# sizing and removal for the round, so buffers go only in front of the ECO's
# own pins.
set held {}
foreach inst [$block getInsts] {
  if {![info exists new([$inst getName])] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
global_route -start_incremental
repair_timing -setup -setup_margin $routed_setup_margin
detailed_placement
global_route -end_incremental
detailed_route \
  -output_drc     $result_dir/eco_route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer    [lindex [split $signal_layers -] 1]
foreach inst $held {
  $inst setDoNotTouch 0
}
extract_parasitics -ext_model_file $extraction_rules
report_endpoints "setup repaired"

# Hold is short only on the crossings from the new cfg_clk flops, timed under
# scan_clk in the capture cycle. The delay goes on the output of the new flop
# that launches the worst hold path, so the core_clk setup paths into the
# same endpoint keep their time. Other endpoints get it at the pin. Each
# round adds one buffer for about each 10 ps missing, routes and extracts
# again, since extraction refuses a layout with unrouted nets.
proc hold_start {endpoint} {
  set worst ""
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    foreach path [find_timing_paths -to [get_pins $endpoint] -path_delay min -scenes $scene] {
      if {$worst eq "" || [get_property $path slack] < $worst_slack} {
        set worst $path
        set worst_slack [get_property $path slack]
      }
    }
  }
  return [sta::sta_to_db_inst [get_property [get_property $worst startpoint] instance]]
}

set hold_cell  BUFx2_ASAP7_75t_R
set hold_index 0
for {set round 0} {$round < 8} {incr round} {
  set short {}
  foreach endpoint $endpoints {
    set slack [endpoint_slack $endpoint min]
    if {$slack < $routed_hold_margin} {
      lappend short $endpoint [expr {max(1, int(($routed_hold_margin - $slack) / 10.0))}]
    }
  }
  if {[llength $short] == 0} {
    break
  }
  set buffered {}
  global_route -start_incremental
  foreach {endpoint count} $short {
    set start_inst [hold_start $endpoint]
    set start [$start_inst getName]
    if {[info exists new($start)] && [[$start_inst getMaster] isSequential]} {
      if {$start in $buffered} {
        continue
      }
      lappend buffered $start
      set net [[$start_inst findITerm QN] getNet]
      set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
    } else {
      set loads [get_pins $endpoint]
    }
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      insert_buffer -buffer_cell $hold_cell -load_pins $loads \
        -buffer_name eco_hold_$hold_index -net_name eco_hold_net_$hold_index
      incr hold_index
    }
  }
  detailed_placement
  global_route -end_incremental
  detailed_route \
    -output_drc     $result_dir/eco_route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] 1]
  extract_parasitics -ext_model_file $extraction_rules
  report_endpoints "hold round [expr {$round + 1}], $hold_index hold buffers"
}

foreach inst $locked {
  $inst setPlacementStatus PLACED
}
report_endpoints "repaired"
set short 0
foreach endpoint $endpoints {
  if {[endpoint_slack $endpoint max] < $routed_setup_margin} {
    puts [format "ECO: setup of %s %.2f ps, under the margin" $endpoint [endpoint_slack $endpoint max]]
    incr short
  }
  if {[endpoint_slack $endpoint min] < $routed_hold_margin} {
    puts [format "ECO: hold of %s %.2f ps, under the margin" $endpoint [endpoint_slack $endpoint min]]
    incr short
  }
}
if {$short > 0} {
  error "ECO: $short endpoint checks under the routed margins"
}

# =============================================================================
# Repair record
# =============================================================================

set added {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $name
  } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed $name
  }
}
foreach name $changed {
  if {![info exists new($name)]} {
    error "ECO: repair changed base cell $name"
  }
}
puts "ECO: repair added [llength $added] cells and changed [llength $changed] ECO cells"

# =============================================================================
# Fill cells
# =============================================================================

filler_placement $filler_cells
global_connect
check_placement -verbose
check_antennas -report_file $result_dir/antenna.rpt

set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fillers
  }
}

set stream [open $result_dir/eco_final.rpt w]
puts $stream "# ECO repair and fill counts, written by flow/eco_final.tcl"
puts $stream "repair_added               [llength $added]"
puts $stream "repair_resized             [llength $changed]"
puts $stream "fillers_placed             $fillers"
puts $stream "# repair cells: [join $added { }]"
close $stream

set stream [open $result_dir/eco_cells_repair.txt w]
puts $stream "# Cells added by the ECO's repair, written by flow/eco_final.tcl"
puts $stream [join $added "\n"]
close $stream

write_db      $result_dir/route.odb
write_def     $result_dir/final.def
write_verilog $result_dir/final.v

# =============================================================================
# Reports
# =============================================================================

extract_parasitics -ext_model_file $extraction_rules
write_spef $result_dir/final.spef
report_endpoints "final"
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts "ECO: worst paths of scene $scene"
  report_checks -scenes $scene -path_delay min_max -group_path_count 1 -format end
}
report_checks -path_delay min -sort_by_slack -group_path_count 10 -format end
report_checks -path_delay max -sort_by_slack -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
