# -----------------------------------------------------------------------------
# clock_drive.tcl   Clock drive where the tree's sinks drifted apart
# -----------------------------------------------------------------------------

# The tree builder sizes each clock buffer for its sinks as they stood when
# the tree was built. Repair moves sinks after that, and a buffer whose loads
# drifted apart can pass the clock slew limit on its longer wire. Before
# detailed routing, such a buffer takes the strongest clock buffer, and one
# that has it already gets a repeater of that cell beside its slow loads. The
# global-route estimate at SS reads above the routed slew, so the bar sits
# below the limit.
set clock_drive_cell  BUFx12f_ASAP7_75t_SL
set clock_slew_bar    50.0

estimate_parasitics -global_routing

set stronger {}
set repeated {}
foreach buffer [get_cells clkbuf_*] {
  set output [get_pins -of_objects $buffer -filter "direction == output"]
  set slow_loads {}
  foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set slew [expr {max([get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
    if {$slew > $clock_slew_bar} {
      lappend slow_loads [list [get_full_name $load] $slew]
    }
  }
  if {[llength $slow_loads] == 0} {
    continue
  }
  if {[get_property $buffer ref_name] ne $clock_drive_cell} {
    lappend stronger [list [get_full_name $buffer] [get_property $buffer ref_name] $slow_loads]
  } else {
    lappend repeated [list [get_full_name $buffer] $slow_loads]
  }
}

global_route -start_incremental
foreach entry $stronger {
  lassign $entry name master slow_loads
  replace_cell [get_cells $name] $clock_drive_cell
  puts "Clock buffer $name: $master to $clock_drive_cell for [llength $slow_loads] loads above $clock_slew_bar ps"
}
set repeaters 0
foreach entry $repeated {
  lassign $entry name slow_loads
  set pins [lmap load $slow_loads {lindex $load 0}]
  insert_buffer -buffer_cell $clock_drive_cell -load_pins [get_pins $pins] \
    -buffer_name clock_repeater_[incr repeaters] -net_name clock_repeater_net_$repeaters
  puts "Clock buffer $name: repeater clock_repeater_$repeaters for $pins"
}
detailed_placement
global_route -end_incremental
puts "Clock buffers made stronger: [llength $stronger], repeaters: $repeaters"
