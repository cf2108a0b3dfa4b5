# -----------------------------------------------------------------------------
# eco_route.tcl   Incremental routing of the nets the ECO changed
# -----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

set result_dir $::env(RESULT_DIR)

read_db $result_dir/eco_placed.odb
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# =============================================================================
# Global route
# =============================================================================

# The edits were saved by earlier sessions, so each changed net is taken off
# and put back on one pin inside the incremental session, which marks it for
# the global router, and loses its old wires.
global_route -start_incremental

set stream [open $result_dir/eco_nets.txt]
set changed {}
while {[gets $stream line] >= 0} {
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  set net [$block findNet $line]
  if {$net eq "NULL"} {
    error "ECO: changed net $line is not in the layout"
  }
  lappend changed $net
}
close $stream

foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  foreach iterm [$net getITerms] {
    if {![[$iterm getInst] isDoNotTouch]} {
      $iterm disconnect
      $iterm connect $net
      break
    }
  }
}
puts "ECO: [llength $changed] nets to route again"

global_route -end_incremental

# =============================================================================
# Detailed route
# =============================================================================

detailed_route \
  -output_drc     $result_dir/eco_route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer    [lindex [split $signal_layers -] 1]

write_db $result_dir/eco_routed.odb
