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

# Sinks with a scheduled offset leave the clock net while the trees are
# built, so the tree builder neither balances nor skews them. They are hung
# on the finished tree below.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set offset_roots {}
foreach {pattern intent} $clock_offsets {
  foreach pin [get_pins $pattern] {
    set inst  [$block findInst [get_full_name [get_property $pin instance]]]
    set iterm [$inst findITerm [get_property $pin name]]
    lappend offset_roots [$iterm getNet]
    $iterm disconnect
  }
}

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

# Each offset group (the clock pins of one instance, 25 fF each on the
# macros) hangs one tree level above the nearest register that a clock buffer
# drives, behind a strong buffer of its own that repair leaves alone. A group
# that still arrives early gets more buffers, one at a time, until it lies
# within 10 ps of its intent. Only nets that the offset pins' own clock net
# reaches through buffers alone qualify, so that no pin lands behind a clock
# gate.
set ungated [dict create]
set frontier [lsort -unique $offset_roots]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    dict set ungated $net 1
    foreach load [$net getITerms] {
      set master [[$load getInst] getMaster]
      if {[$load isInputSignal] && [string match BUF* [$master getName]]} {
        foreach output [[$load getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
  }
  set frontier $next
}

set sink_places {}
foreach pin $plain_sinks {
  set inst   [$block findInst [get_full_name [get_property $pin instance]]]
  set iterm  [$inst findITerm [get_property $pin name]]
  set driver [[$iterm getNet] getFirstOutput]
  if {![dict exists $ungated [$iterm getNet]] || $driver eq "NULL"
      || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend sink_places [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
                         [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set offset_index 0
foreach {pattern intent} $clock_offsets {
  set groups [dict create]
  foreach pin [get_pins $pattern] {
    dict lappend groups [get_full_name [get_property $pin instance]] $pin
  }
  dict for {instance pins} $groups {
    set inst [$block findInst $instance]
    set box  [$inst getBBox]
    set x    [expr {([$box xMin] + [$box xMax]) / 2}]
    set y    [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set best    -1
    foreach place $sink_places {
      lassign $place iterm sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$best < 0 || $distance < $best} {
        set best    $distance
        set nearest $iterm
      }
    }
    set leaf_buffer [[[$nearest getNet] getFirstOutput] getInst]
    set clock_net   [[$leaf_buffer findITerm A] getNet]
    foreach pin $pins {
      [$inst findITerm [get_property $pin name]] connect $clock_net
    }

    # The buffers stand in the channel just outside the keep-out, level with
    # the pins, so that the pins' 50 fF hang on a short wire.
    set pin_box [[$inst findITerm [get_property [lindex $pins 0] name]] getBBox]
    if {[$pin_box xMin] == [$box xMin]} {
      set buffer_x [expr {[$box xMin] / double($dbu) - $macro_halo - 0.5}]
    } else {
      set buffer_x [expr {[$box xMax] / double($dbu) + $macro_halo + 0.5}]
    }
    set buffer_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]

    set offset  -1e9
    set buffers {}
    for {set count 0} {$count < 4 && $offset < $intent - 10.0} {incr count} {
      lappend buffers [insert_buffer -buffer_cell [lindex $clock_buffers end] -load_pins $pins \
                         -location [list $buffer_x $buffer_y] \
                         -load_pins_on_diff_nets -buffer_name clock_offset_$offset_index \
                         -net_name clock_offset_net_$offset_index]
      incr offset_index
      estimate_parasitics -placement
      set offset [expr {[clock_arrival $pins] - $plain_mean}]
    }

    # A group that the first buffer already makes too late takes its clock a
    # tree level higher, as long as that brings it nearer its intent.
    set input [[$block findInst [get_full_name [lindex $buffers 0]]] findITerm A]
    while {$offset > $intent + 10.0} {
      set lower  [$input getNet]
      set driver [$lower getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set upper [[[$driver getInst] findITerm A] getNet]
      if {![dict exists $ungated $upper]} {
        break
      }
      $input disconnect
      $input connect $upper
      estimate_parasitics -placement
      set lifted [expr {[clock_arrival $pins] - $plain_mean}]
      if {abs($lifted - $intent) >= abs($offset - $intent)} {
        $input disconnect
        $input connect $lower
        estimate_parasitics -placement
        break
      }
      set offset $lifted
    }
    puts [format "Offsets: %s at %+.1f ps, intent %+d ps" $instance $offset $intent]
  }
}
set_dont_touch [get_cells clock_offset_*]
set_dont_touch [get_nets clock_offset_net_*]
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
