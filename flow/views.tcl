# -----------------------------------------------------------------------------
# views.tcl   Hand-off views of the routed block
# -----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

set result_dir $::env(RESULT_DIR)
set view_dir   $::env(VIEW_DIR)
set step       $::env(VIEW_STEP)
set corner     [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
set spef_file  $view_dir/${design_name}_nominal_rc.spef

# One corner a session: with several loaded, every timing view takes the slow
# corner's clock-to-output and hides hold at the level above.
foreach liberty [dict get $corner_libraries $corner] {
  read_liberty $liberty
}
read_db $result_dir/route.odb
set ::clock_tree_built 1
file mkdir $view_dir

# =============================================================================
# Layout views
# =============================================================================

# ASAP7 has one extraction rule set, so a single SPEF serves both corners.
if {$step eq "layout"} {
  extract_parasitics -ext_model_file $extraction_rules
  write_spef    $spef_file
  write_verilog $view_dir/$design_name.v
  set lef_file $view_dir/$design_name.lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  # The chip grid crosses the block on M8 and M9 and lands on the supply pins
  # there, so the abstract keeps obstructions on the signal layers only.
  set obstruction_layers {M1 M2 M3 M4 M5 M6 M7}
  set stream [open $lef_file]
  set lines [split [read -nonewline $stream] "\n"]
  close $stream
  set kept {}
  set in_obs 0
  set keep_layer 1
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
      set keep_layer 1
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set keep_layer [expr {$layer in $obstruction_layers}]
    }
    if {$keep_layer} {
      lappend kept $line
    }
  }
  set stream [open $lef_file w]
  puts $stream [join $kept "\n"]
  close $stream
  exit
}

# The extraction reaches the timer only through a SPEF that is read back.
read_spef $spef_file

# =============================================================================
# Constraints
# =============================================================================

# The signed-off constraints are written out as plain numbers, with each port
# budget counted from the reference register that the sign-off procedures pick.
set mode $::env(VIEW_MODE)
if {$step eq "sdc"} {
  read_sdc $::env(VIEW_SDC)
  write_sdc -digits 4 $view_dir/${design_name}_$mode.sdc
  exit
}

# =============================================================================
# Timing model
# =============================================================================

read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set model_name ${design_name}_${mode}_$corner
set model_file $view_dir/$model_name.lib
write_timing_model -library_name $model_name $model_file

# Minimum period of each clock pin
# The writer's own figure comes from this session's timer on the router's
# extraction. Each clock pin is given sign-off's instead: the period less the
# worst register-to-register setup slack of the clock that sign-off's timing
# of this layout gave in this mode and corner (flow/min_period.py).
set clock_periods {}
set stream [open $::env(VIEW_PERIODS)]
foreach line [split [read -nonewline $stream] "\n"] {
  if {[string match "#*" $line]} {
    continue
  }
  lassign [split $line "\t"] clock source period slack minimum
  dict set clock_periods $source [expr {$minimum * 1000.0}]
}
close $stream

set stream [open $model_file]
set lines [split [read -nonewline $stream] "\n"]
close $stream
set written {}
set related ""
set pending 0
foreach line $lines {
  if {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    set pending 0
  } elseif {[regexp {^\s*timing_type\s*:\s*minimum_period\s*;} $line]} {
    if {![dict exists $clock_periods $related]} {
      error "$model_file: minimum_period on $related, for which sign-off gives no minimum period"
    }
    set period [dict get $clock_periods $related]
    set pending 2
  } elseif {$pending > 0 && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head written_period tail]} {
    puts "Minimum period of $related: $written_period ps by the writer, [format %.5f $period] ps by sign-off"
    set line $head[format %.5f $period]$tail
    incr pending -1
  }
  lappend written $line
}
set stream [open $model_file w]
puts $stream [join $written "\n"]
close $stream

# =============================================================================
# Port timing for the views check
# =============================================================================

# Each record is a line naming the arc, then the routed path as JSON. Input
# setup arcs carry the derates, as the model's do. Output delays are reported
# without them, because the chip derates the model's delay arcs itself.
set port_file $view_dir/port_timing_${mode}_$corner.txt
set stream [open $port_file w]
puts $stream "# Routed port paths of $model_name, written by flow/views.tcl"
close $stream

proc report_port {kind port edge load args} {
  set stream [open $::port_file a]
  puts $stream "arc $kind $port $edge $load"
  close $stream
  report_checks {*}$args -path_delay max -format json -digits 4 >> $::port_file
}

set input_ports  {flit_data[0] retry_ack_valid out_ready reg_addr[0] scan_in[0]}
set output_ports {credit_return out_data[0] reg_rdata[0] scan_out[0]}

foreach port $input_ports {
  foreach edge {rise fall} {
    report_port setup $port $edge 0 -${edge}_from [get_ports $port]
  }
}

unset_timing_derate
foreach port $output_ports {
  foreach load {0 10} {
    set_load $load [get_ports $port]
    foreach edge {rise fall} {
      report_port delay $port $edge $load -${edge}_to [get_ports $port]
    }
  }
}
