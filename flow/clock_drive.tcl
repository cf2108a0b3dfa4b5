# -----------------------------------------------------------------------------
# clock_drive.tcl   Stronger clock leaves where sinks drifted apart
# -----------------------------------------------------------------------------

# The tree builder sizes each leaf for its sinks as they stood when the tree
# was built. Repair moves sinks after that, and a gated leaf whose few sinks
# drifted apart can pass the clock slew limit on its longer wire. Such a leaf
# takes the strongest clock buffer before detailed routing. The global-route
# estimate at SS reads above the routed slew, so the bar sits below the limit.
set clock_leaf_cell      BUFx12f_ASAP7_75t_SL
set clock_leaf_slew_bar  50.0

estimate_parasitics -global_routing

set stronger {}
foreach leaf [get_cells clkbuf_leaf_*] {
  if {[get_property $leaf ref_name] eq $clock_leaf_cell} {
    continue
  }
  set output [get_pins -of_objects $leaf -filter "direction == output"]
  set worst 0.0
  foreach sink [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $sink slew_max_rise], [get_property $sink slew_max_fall])}]
  }
  if {$worst > $clock_leaf_slew_bar} {
    lappend stronger [list [get_full_name $leaf] [get_property $leaf ref_name] $worst]
  }
}

global_route -start_incremental
foreach entry $stronger {
  lassign $entry name master worst
  replace_cell [get_cells $name] $clock_leaf_cell
  puts [format "Clock leaf %s: %s to %s, sink slew %.1f ps" $name $master $clock_leaf_cell $worst]
}
detailed_placement
global_route -end_incremental
puts "Clock leaves made stronger: [llength $stronger]"
