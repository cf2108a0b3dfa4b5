# -----------------------------------------------------------------------------
# eco.tcl   Hold and setup mends on the routed database, fill
# -----------------------------------------------------------------------------

# The route stage's last hold search comes before its last detailed route,
# so a pin whose wires that route changes is not read again there: on run
# route-9 a session of its own read head_entry[172]/D at +7.5 ps at FF, a pin
# that the last search had not listed. This stage opens the routed database
# in a session of its own, reads hold on the extracted wires at every mode
# and corner, and gives a hold cell to each pin still below the routed hold
# margin whose setup slack at SS covers the cell's delay there and still
# keeps the routed setup margin: an HB1xp67 took 29 ps of setup at SS from
# head_entry[185]/D, so the floor is that margin plus 30 ps. Before that, a
# hold cell that leaves its pin below the routed setup margin is made a
# strong buffer where hold allows, and after it a clock pin above the slew
# bar gets a repeater at its leaf. The new and changed cells are placed and
# routed incrementally; then the fill cells go in and the routed layout is
# written.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

set result_dir $::env(RESULT_DIR)
set eco_setup_floor [expr {$routed_setup_margin + 30}]
source $flow_dir/detail_route.tcl

open_layout $result_dir/route_base.odb 1

set eco_scenes {}
foreach mode {func shift} {
  foreach corner [dict keys $corner_libraries] {
    lappend eco_scenes ${mode}_$corner
  }
}

# Pins below the routed hold margin, each with its worst hold slack.
proc eco_short_pins {} {
  set worst {}
  foreach end [sta::find_timing_paths -path_delay min -group_path_count 1000000 \
                 -endpoint_path_count 1 -slack_max $::routed_hold_margin -scenes $::eco_scenes] {
    set pin [$end pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set name  [get_full_name $pin]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
  }
  return $worst
}

# The extraction reaches the timer only through a SPEF that is read back.
extract_parasitics -ext_model_file $extraction_rules
write_spef $result_dir/eco.spef
read_spef  $result_dir/eco.spef

# =============================================================================
# Pins to mend
# =============================================================================

set short_pins [eco_short_pins]
set eco_count 0
# A database that already holds fill gives its fill cells back first; the
# stage's own input holds none.
remove_fillers
global_route -start_incremental

# =============================================================================
# Setup at hold cells
# =============================================================================

# A hold cell of the route stage drives its load over the wire that the
# route leaves it, and on the long wires to the macros' write data an
# HB1xp67 took up to 158 ps at SS with 257 ps of slew (run route-11). Each
# pin below the routed setup margin that such a cell drives gets a BUFx6f
# in its place, which is kept only where the pin's hold stays above the
# routed hold margin.
set eco_setup_cell BUFx6f_ASAP7_75t_R
set swap_count 0
foreach end [sta::find_timing_paths -path_delay max -group_path_count 1000000 \
               -endpoint_path_count 1 -slack_max $routed_setup_margin -scenes $eco_scenes] {
  set pin [$end pin]
  if {[$pin is_top_level_port]} {
    continue
  }
  set name  [get_full_name $pin]
  set slack [sta::time_sta_ui [$end slack]]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts [format "ECO: %s setup %.2f ps, no single driver, left" $name $slack]
    continue
  }
  set cell [get_cells -of_objects $driver]
  if {[get_property $cell ref_name] ne $scan_hold_cell} {
    puts [format "ECO: %s setup %.2f ps, driven by %s, left" $name $slack [get_full_name $driver]]
    continue
  }
  replace_cell $cell $eco_setup_cell
  set hold_ends [sta::find_timing_paths -path_delay min -to $pin -group_path_count 1 -scenes $eco_scenes]
  set hold_slack [sta::time_sta_ui [[lindex $hold_ends 0] slack]]
  if {$hold_slack < $routed_hold_margin} {
    replace_cell $cell $scan_hold_cell
    puts [format "ECO: %s setup %.2f ps, hold %.2f ps with %s, left" $name $slack $hold_slack $eco_setup_cell]
    continue
  }
  incr swap_count
  puts [format "ECO: %s setup %.2f ps, %s now %s, hold %.2f ps" $name $slack \
          [get_full_name $cell] $eco_setup_cell $hold_slack]
}
puts "ECO: $swap_count hold cells made $eco_setup_cell at pins below the routed setup margin"

# =============================================================================
# Hold cells
# =============================================================================

dict for {name hold_slack} $short_pins {
  set pin [get_pins $name]
  set setup_ends [sta::find_timing_paths -path_delay max -to $pin -group_path_count 1 \
                    -scenes $eco_scenes]
  if {[llength $setup_ends] == 0} {
    puts [format "ECO: %s hold %.2f ps, no setup path, left" $name $hold_slack]
    continue
  }
  set setup_slack [sta::time_sta_ui [[lindex $setup_ends 0] slack]]
  if {$setup_slack < $eco_setup_floor} {
    puts [format "ECO: %s hold %.2f ps, setup %.1f ps, left" $name $hold_slack $setup_slack]
    continue
  }
  incr eco_count
  insert_buffer -buffer_cell $scan_hold_cell -load_pins $pin \
    -buffer_name hold[expr {9500000 + $eco_count}] \
    -net_name eco_hold_net_$eco_count
  puts [format "ECO: %s hold %.2f ps, setup %.1f ps, hold cell" $name $hold_slack $setup_slack]
}
puts "ECO: $eco_count hold cells at [dict size $short_pins] pins below the routed hold margin"

# =============================================================================
# Clock slew
# =============================================================================

# Repair and hold cells move cells after the tree is built, and the wire to
# one sink of a leaf can take a long way round: on run route-11 the router
# took the clock wire of result slot 20's byte 3 round a detour of about
# 100 um, and its pin reached 62.1 ps of slew at SS against the 60 ps limit,
# where its three siblings read 35 to 42 ps. A sink above the bar gets a
# repeater of the leaf's own cell placed at the leaf, which then drives that
# branch alone. The bar sits below the limit, since the clock check extracts
# on its own.
set eco_clock_cell     BUFx12f_ASAP7_75t_SL
set eco_clock_slew_bar 57.0
set repeater_count 0
set block [ord::get_db_block]
foreach buffer [get_cells clkbuf_*] {
  set output [get_pins -of_objects $buffer -filter "direction == output"]
  set slow_loads {}
  foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set slew [expr {max([get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
    if {$slew > $eco_clock_slew_bar} {
      lappend slow_loads [get_full_name $load]
    }
  }
  if {[llength $slow_loads] == 0} {
    continue
  }
  incr repeater_count
  insert_buffer -buffer_cell $eco_clock_cell -load_pins [get_pins $slow_loads] \
    -buffer_name eco_clock_repeater_$repeater_count -net_name eco_clock_repeater_net_$repeater_count
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $slow_loads 0]]] \
                -filter "direction == output"]
  set repeater [get_full_name [get_cells -of_objects $driver]]
  lassign [[$block findInst [get_full_name $buffer]] getLocation] x y
  [$block findInst $repeater] setLocation $x $y
  puts "ECO: [get_full_name $buffer] takes $repeater at its own place for $slow_loads"
}
puts "ECO: $repeater_count clock repeaters for sinks above $eco_clock_slew_bar ps"

detailed_placement
global_route -end_incremental
route_detailed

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
read_spef  $result_dir/final.spef
dict for {name hold_slack} [eco_short_pins] {
  puts [format "ECO: after the ECO, %s hold %.2f ps" $name $hold_slack]
}
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -sort_by_slack -group_path_count 10 -format end
report_checks -path_delay min -sort_by_slack -group_path_count 10 -format end
report_checks -path_delay max -sort_by_slack -group_path_count 3 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
