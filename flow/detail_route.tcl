# -----------------------------------------------------------------------------
# detail_route.tcl   The detailed route of the route and ECO stages
# -----------------------------------------------------------------------------

proc route_detailed {} {
  detailed_route \
    -output_drc     $::result_dir/route_drc.rpt \
    -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
    -top_routing_layer    [lindex [split $::signal_layers -] 1]
}
