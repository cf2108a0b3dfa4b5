# -----------------------------------------------------------------------------
# hold_cells.tcl   Hold cells at pins that repair left short
# -----------------------------------------------------------------------------

# Hold repair weighs the room for delay at the driver, so a flop whose output
# also feeds a tight functional path gets no buffer on the short branch to a
# scan input or a macro's write data. Each pin still below the routed hold
# margin takes a hold cell of its own. The cell goes in only where the pin
# keeps setup slack well above the cell's delay at SS. Routing the new cells
# moves neighbouring wires, so a second round looks again.
set hold_cell_setup_floor 50
set hold_cell_count 0

# Every mode at every corner, since a search that names no scene may keep to
# the first mode.
set hold_cell_scenes {}
foreach mode {func shift} {
  foreach corner [dict keys $corner_libraries] {
    lappend hold_cell_scenes ${mode}_$corner
  }
}

foreach hold_round {1 2} {
  # The extraction reaches the timer only through a SPEF that is read back,
  # under a new name each round, since the same name was read only once.
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $result_dir/hold_cells_$hold_round.spef
  read_spef  $result_dir/hold_cells_$hold_round.spef

  set short_pins {}
  foreach end [sta::find_timing_paths -path_delay min -group_path_count 1000000 \
                 -endpoint_path_count 1 -slack_max $routed_hold_margin -scenes $hold_cell_scenes] {
    set name [get_full_name [$end pin]]
    if {![[$end pin] is_top_level_port] && $name ni $short_pins} {
      lappend short_pins $name
    }
  }

  set round_count 0
  global_route -start_incremental
  foreach name $short_pins {
    set pin [get_pins $name]
    set setup_ends [sta::find_timing_paths -path_delay max -to $pin -group_path_count 1 \
                      -scenes $hold_cell_scenes]
    if {[llength $setup_ends] == 0} {
      continue
    }
    set setup_slack [sta::time_sta_ui [[lindex $setup_ends 0] slack]]
    if {$setup_slack < $hold_cell_setup_floor} {
      puts [format "Hold cells: %s left, setup slack %.1f ps" $name $setup_slack]
      continue
    }
    incr hold_cell_count
    incr round_count
    insert_buffer -buffer_cell $scan_hold_cell -load_pins $pin \
      -buffer_name hold[expr {9000000 + $hold_cell_count}] \
      -net_name hold_cell_net_$hold_cell_count
  }
  puts "Hold cells, round $hold_round: $round_count inserted at [llength $short_pins] pins below the routed hold margin"

  detailed_placement
  global_route -end_incremental
  route_detailed
}
