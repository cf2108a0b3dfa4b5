# -----------------------------------------------------------------------------
# cts.tcl   Clock trees, scheduled offsets and timing repair
# -----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

set result_dir $::env(RESULT_DIR)

open_layout $result_dir/placed.odb 0

# =============================================================================
# Trees
# =============================================================================

set block [ord::get_db_block]

clock_tree_synthesis \
  -root_buf             $clock_root_buffer \
  -buf_list             $clock_buffers \
  -sink_clustering_size $clock_sink_cluster \
  {*}[flow_hook cts_options]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# =============================================================================
# Scheduled offsets
# =============================================================================

proc clock_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set plain_sinks [all_registers -clock core_clk -clock_pins]
set plain_mean  [clock_arrival $plain_sinks]
puts [format "Offsets: mean arrival of %d flops without offset %.1f ps" [llength $plain_sinks] $plain_mean]

# The tree builder balances the macro clock pins as sinks of their own. Each
# offset group (the clock pins of one instance) that arrives more than 10 ps
# before its intent gets buffers in front of its pins, one at a time. The
# group's clock net and its driver are then kept out of timing repair, which
# would otherwise move the offset.
set offset_index 0
foreach {pattern intent} $clock_offsets {
  set groups [dict create]
  foreach pin [get_pins $pattern] {
    dict lappend groups [get_full_name [get_property $pin instance]] $pin
  }
  dict for {instance pins} $groups {
    set offset [expr {[clock_arrival $pins] - $plain_mean}]
    for {set count 0} {$count < 4 && $offset < $intent - 10.0} {incr count} {
      insert_buffer -buffer_cell [lindex $clock_buffers end] -load_pins $pins \
        -load_pins_on_diff_nets -buffer_name clock_offset_$offset_index \
        -net_name clock_offset_net_$offset_index
      incr offset_index
      estimate_parasitics -placement
      set offset [expr {[clock_arrival $pins] - $plain_mean}]
    }
    puts [format "Offsets: %s at %+.1f ps, intent %+d ps" $instance $offset $intent]

    set inst [$block findInst $instance]
    foreach pin $pins {
      set net [[$inst findITerm [get_property $pin name]] getNet]
      set_dont_touch [get_nets [$net getName]]
      set_dont_touch [get_cells [[[$net getFirstOutput] getInst] getName]]
    }
  }
}
detailed_placement

optimize_mirroring
check_placement -verbose

write_db $result_dir/cts.odb

# =============================================================================
# Reports
# =============================================================================

# Timing is repaired in the next stage, which reads the constraints afresh with
# the tree built, so that the port budgets count from the port registers.
report_clock_skew
report_design_area
