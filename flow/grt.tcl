# -----------------------------------------------------------------------------
# grt.tcl   Timing repair, global routing and repair on its estimates
# -----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

set result_dir $::env(RESULT_DIR)

open_layout $result_dir/cts.odb 1

# =============================================================================
# Input port buffers
# =============================================================================

# An input port whose net reaches any cell other than a buffer or an inverter
# gets a buffer at its pin, driving all of the port's former loads. The buffer
# stands inside the core next to the pin, and is kept from the repair steps so
# that the port never meets logic again.
proc port_pin_location {bterm inset} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set core  [$block getCoreArea]
  set box   [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set x [expr {min(max($x, [$core xMin] / double($dbu) + $inset), [$core xMax] / double($dbu) - $inset)}]
  set y [expr {min(max($y, [$core yMin] / double($dbu) + $inset), [$core yMax] / double($dbu) - $inset)}]
  return [list $x $y]
}

# A scan input also gets a delay cell behind its port buffer, or at the pin
# where its loads were buffers already. The buffer is kept from repair only
# once the delay cell stands, because a kept driver refuses a new load.
set port_buffers 0
set hold_cells   0
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"
      || [$bterm getName] in $port_buffer_skip} {
    continue
  }
  set net [$bterm getNet]
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(BUF|HB|INV)} [$master getName]]} {
      set logic 1
    }
  }
  set location [port_pin_location $bterm $port_buffer_inset]

  set buffer {}
  set hold_net $net
  if {$logic} {
    set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] \
      -location $location -buffer_name port_buf_[incr port_buffers]]
    set hold_net [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
  }

  if {[string match $scan_hold_ports [$bterm getName]]} {
    set hold [insert_buffer -buffer_cell $scan_hold_cell -net [$hold_net getName] \
      -location $location -buffer_name scan_hold_[incr hold_cells] \
      -net_name scan_hold_net_$hold_cells]
    set_dont_touch $hold
  }
  if {$buffer ne {}} {
    set_dont_touch $buffer
  }
}
puts "Input port buffers inserted: $port_buffers"
puts "Scan input hold cells inserted: $hold_cells"

# =============================================================================
# Repair on the placement
# =============================================================================

# In shift, scan_clk reaches the trees through the clock muxes from its own
# pin, a net that the tree builder never saw.
set_mode shift
repair_clock_nets
set_mode func

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# =============================================================================
# Macro pin columns
# =============================================================================

# Left to itself, the router drops M5 vias straight onto the macros' M4 pins,
# and their M4 landings crowd the macro's own M4 supply bars 48 nm inside the
# edge. M5 is blocked over each pin column, so every pin is reached by an M4
# wire from the channel.
set block      [ord::get_db_block]
set dbu        [$block getDefUnits]
set pin_column [expr {round(0.12 * $dbu)}]
set m5         [[ord::get_db_tech] findLayer M5]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set box [$inst getBBox]
  set pin [[$inst findITerm {rdata_out[0]}] getBBox]
  if {[$pin xMin] == [$box xMin]} {
    odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] \
      [expr {[$box xMin] + $pin_column}] [$box yMax]
  } else {
    odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $pin_column}] [$box yMin] \
      [$box xMax] [$box yMax]
  }
}

# =============================================================================
# Global route
# =============================================================================

global_route -congestion_report_file $result_dir/congestion.rpt

# =============================================================================
# Repair
# =============================================================================

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $result_dir/congestion.rpt

check_placement -verbose
write_db $result_dir/grt.odb

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -sort_by_slack -group_path_count 10 -format end
report_checks -path_delay min -sort_by_slack -group_path_count 10 -format end
report_checks -path_delay max -sort_by_slack -group_path_count 3 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
