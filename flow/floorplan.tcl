# -----------------------------------------------------------------------------
# floorplan.tcl   Outline, history macros, pins, taps and scan flops
# -----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/scan.tcl
set_thread_count $thread_count

set netlist    $::env(NETLIST)
set result_dir $::env(RESULT_DIR)

# =============================================================================
# Design
# =============================================================================

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach liberty $liberty_files {
  read_liberty $liberty
}
read_verilog $netlist
link_design $design_name

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# =============================================================================
# Outline
# =============================================================================

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq $macro_master} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros [$inst getName]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 16} {
  error "expected 16 instances of $macro_master, found [llength $macros]"
}

# The die keeps its size, 1.25 times wider than tall. The height a new
# netlist would take at the planned utilization, to the nearest four rows, is
# only reported.
set core_target [expr {($cell_area + $macro_area) * 100.0 / $core_utilization}]
set margin      $core_margin
set a           $die_aspect
set b           [expr {-2.0 * $margin * ($a + 1.0)}]
set c           [expr {4.0 * $margin * $margin - $core_target}]
set sized       [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set height_step [expr {4 * $row_height}]
set sized       [expr {round($sized / $height_step) * $height_step}]
lassign $die_size die_width die_height
puts [format "Outline: the netlist at %d %% would take a die %.3f um tall" $core_utilization $sized]

set core_llx [expr {$margin}]
set core_lly [expr {$margin}]
set core_urx [expr {$die_width - $margin}]
set core_ury [expr {$die_height - $margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] \
  -site      $site_name
source $tracks_script

puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um" \
  $die_width $die_height [expr {$core_urx - $core_llx}] [expr {$core_ury - $core_lly}]]
puts [format "Outline: cells %.1f um2, macros %.1f um2, %.1f %% of the core" \
  $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / (($core_urx - $core_llx) * ($core_ury - $core_lly))}]]

# =============================================================================
# History macros
# =============================================================================

# Two bands of four face-to-face pairs, centred on the core. Pairs abut back
# to back, so no sliver of rows opens between them. Banks 0 to 7 go west to
# east along the north edge, banks 8 to 15 along the south edge.
set macro_master_db [[ord::get_db] findMaster $macro_master]
set macro_width  [um [$macro_master_db getWidth]]
set macro_height [um [$macro_master_db getHeight]]
set pair_width   [expr {2 * $macro_width + $channel_width}]
set band_width   [expr {4 * $pair_width}]
set band_llx     [expr {$core_llx + (($core_urx - $core_llx) - $band_width) / 2.0}]
set band_llx     [expr {round($band_llx / $site_width) * $site_width}]
set band_urx     [expr {$band_llx + $band_width}]
set pin_pitch    [um [[[ord::get_db_tech] findLayer M4] getPitch]]
if {$band_width + 2 * $macro_halo > $core_urx - $core_llx
    || 2 * ($macro_height + $macro_halo) > $core_ury - $core_lly} {
  error "the macro bands do not fit in the core"
}

#                  band   y                                  west    east
set band_plan [list \
                   north  [expr {$core_ury - $macro_height}] MY      R0 \
                   south  $core_lly                          R180    MX]

set index 0
foreach {band y west_orient east_orient} $band_plan {
  for {set pair 0} {$pair < 4} {incr pair} {
    set x_west [expr {$band_llx + $pair * $pair_width}]
    set x_east [expr {$x_west + $macro_width + $channel_width}]
    foreach x [list $x_west $x_east] orient [list $west_orient $east_orient] {
      set name [lindex $macros $index]
      place_macro -macro_name $name -location [list $x $y] -orientation $orient
      incr index

      # Placing snaps the pins onto M4 tracks, which can lift a macro a
      # fraction of a track out of the core; it then goes one pitch inward.
      set inst [$block findInst $name]
      set box  [$inst getBBox]
      if {[um [$box yMin]] < $core_lly || [um [$box yMax]] > $core_ury} {
        $inst setPlacementStatus PLACED
      }
      if {[um [$box yMax]] > $core_ury} {
        place_macro -macro_name $name -location [list $x [expr {$y - $pin_pitch}]] -orientation $orient
      } elseif {[um [$box yMin]] < $core_lly} {
        place_macro -macro_name $name -location [list $x [expr {$y + $pin_pitch}]] -orientation $orient
      }
    }
  }
}

# Keep-outs: rows are cut around each macro, and the halo is stored on the
# instance as well so that the placed design carries it.
set halo_dbu [expr {round($macro_halo * $dbu)}]
foreach name $macros {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# =============================================================================
# Taps and end caps
# =============================================================================

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

# =============================================================================
# Pins
# =============================================================================

# West: flit input and link retry. East: output link. South: register port
# and cfg clock west of the south band, scan east of it. North: core clock and
# reset at the middle, above the clock root.
set south_west_end [expr {$band_llx - $macro_halo}]
set south_east_end [expr {$band_urx + $macro_halo}]
set middle         [expr {$die_width / 2.0}]

set_io_pin_constraint -region left:*   -pin_names [get_ports {flit_* retry_* credit_return}]
set_io_pin_constraint -region right:*  -pin_names [get_ports {out_*}]
set_io_pin_constraint -region bottom:[format %.3f-%.3f $core_llx $south_west_end] \
  -pin_names [get_ports {reg_* cfg_clk cfg_rst_n}]
set_io_pin_constraint -region bottom:[format %.3f-%.3f $south_east_end $core_urx] \
  -pin_names [get_ports {scan_*}]
set_io_pin_constraint \
  -region top:[format %.3f-%.3f [expr {$middle - $clock_pin_span / 2}] [expr {$middle + $clock_pin_span / 2}]] \
  -pin_names [get_ports {core_clk core_rst_n}]

# Data buses keep bit order along their edge, bit 0 to the south or west.
foreach bus {flit_data out_data reg_wdata reg_rdata reg_addr} {
  set bits {}
  foreach port [get_ports ${bus}*] {
    lappend bits [get_full_name $port]
  }
  set_io_pin_constraint -group -order -pin_names [lsort -dictionary $bits]
}

place_pins \
  -hor_layers   $pin_layer_horizontal \
  -ver_layers   $pin_layer_vertical \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks

# The rules above placed the pins of release 1.0. Its pin plan now holds them,
# since the pin placer also follows the netlist, which a new release changes.
set planned {}
set plan [open $flow_dir/pin_plan.csv]
foreach line [split [read $plan] \n] {
  set fields [split $line ,]
  if {[lindex $fields 0] ne "pin" || [lindex $fields 3] ne "SIGNAL"} {
    continue
  }
  lassign $fields kind name direction use layer llx lly urx ury x y orient
  if {[$block findBTerm $name] eq "NULL"} {
    error "planned pin $name is not a port of the design"
  }
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {$x + ($llx + $urx) / 2.0}] [expr {$y + ($lly + $ury) / 2.0}]] \
    -pin_size [list [expr {$urx - $llx}] [expr {$ury - $lly}]]
  lappend planned $name
}
close $plan
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $planned} {
    error "port [$bterm getName] has no place in the pin plan"
  }
}
puts "Pins: [llength $planned] placed as planned"

# =============================================================================
# Scan flops
# =============================================================================

swap_scan_flops

write_db $result_dir/floorplan.odb
