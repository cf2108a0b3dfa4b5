# -----------------------------------------------------------------------------
# spares.tcl   Spare cell groups after global placement
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

proc box_um {box} {
  set scale [expr {double($::dbu)}]
  return [list [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
               [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
}

proc boxes_overlap {first second} {
  lassign $first  ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc cell_centre {inst} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# =============================================================================
# Keep-outs, channels and bands
# =============================================================================

lassign [box_um [$block getCoreArea]] core_llx core_lly core_urx core_ury
set core_middle [expr {($core_lly + $core_ury) / 2.0}]

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macro_boxes [box_um [$inst getBBox]]
  }
}

set keepouts {}
foreach box $macro_boxes {
  lassign $box x0 y0 x1 y1
  lappend keepouts [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
                         [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
}

# A channel is the strip between the facing pin edges of a pair, over the
# height that the two macros share.
set channels {}
foreach west $macro_boxes {
  foreach east $macro_boxes {
    lassign $west wx0 wy0 wx1 wy1
    lassign $east ex0 ey0 ex1 ey1
    set gap    [expr {$ex0 - $wx1}]
    set bottom [expr {max($wy0, $ey0)}]
    set top    [expr {min($wy1, $ey1)}]
    if {$gap > $channel_width / 2.0 && $gap <= $channel_width + 0.01 && $top > $bottom} {
      lappend channels [list $wx1 $bottom $ex0 $top]
    }
  }
}
if {[llength $channels] != [llength $macro_boxes] / 2} {
  error "spares: [llength $channels] channels found for [llength $macro_boxes] macros"
}
set blocked [concat $keepouts $channels]

# Each band is the box around the keep-outs and channels on one side of the
# core middle.
set bands [dict create]
foreach box $blocked {
  lassign $box x0 y0 x1 y1
  set side [expr {($y0 + $y1) / 2.0 > $core_middle ? "north" : "south"}]
  if {[dict exists $bands $side]} {
    lassign [dict get $bands $side] bx0 by0 bx1 by1
    set box [list [expr {min($x0, $bx0)}] [expr {min($y0, $by0)}] \
                  [expr {max($x1, $bx1)}] [expr {max($y1, $by1)}]]
  }
  dict set bands $side $box
}
lassign [dict get $bands south] south_x0 - south_x1 south_top
lassign [dict get $bands north] north_x0 north_bottom north_x1 -

# =============================================================================
# Main grid
# =============================================================================

# The standard-cell region is cut into boxes beside and between the bands.
# Each box gets the fewest rows and columns that keep to the pitch, spread
# evenly, so that no box edge is left more than half a step from a group.
set regions [list \
  [list $core_llx $core_lly  $south_x0 $south_top] \
  [list $south_x1 $core_lly  $core_urx $south_top] \
  [list $core_llx $south_top $core_urx $north_bottom] \
  [list $core_llx $north_bottom $north_x0 $core_ury] \
  [list $north_x1 $north_bottom $core_urx $core_ury]]

proc grid_points {region pitch} {
  lassign $region x0 y0 x1 y1
  set points {}
  if {$x1 - $x0 <= 0.0 || $y1 - $y0 <= 0.0} {
    return $points
  }
  set columns [expr {max(1, int(ceil(($x1 - $x0) / $pitch)))}]
  set lines   [expr {max(1, int(ceil(($y1 - $y0) / $pitch)))}]
  set step_x  [expr {($x1 - $x0) / $columns}]
  set step_y  [expr {($y1 - $y0) / $lines}]
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list [expr {$x0 + ($column + 0.5) * $step_x}] \
                           [expr {$y0 + ($line + 0.5) * $step_y}]]
    }
  }
  return $points
}

set groups [dict create]
foreach region $regions {
  foreach point [grid_points $region $spare_pitch] {
    dict lappend groups main $point
  }
}

# =============================================================================
# Channel mouths
# =============================================================================

# Group height is two rows; its centre stands a row clear of the keep-out.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set mouth_clearance [expr {2.0 * $row_height}]
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0}]
  if {($y0 + $y1) / 2.0 > $core_middle} {
    dict lappend groups mouth [list $x [expr {$north_bottom - $mouth_clearance}]]
  } else {
    dict lappend groups mouth [list $x [expr {$south_top + $mouth_clearance}]]
  }
}

# =============================================================================
# Dense grid
# =============================================================================

proc nearest_distance {x y points} {
  set nearest 1e9
  foreach point $points {
    lassign $point px py
    set nearest [expr {min($nearest, hypot($x - $px, $y - $py))}]
  }
  return $nearest
}

proc quantile {values share} {
  set values [lsort -real $values]
  set index  [expr {min([llength $values] - 1, max(0, int($share * [llength $values])))}]
  return [lindex $values $index]
}

set unit_boxes [dict create]
foreach entry $spare_dense_units {
  set unit [lindex $entry 0]
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string first $unit. [$inst getName]] == 0} {
      lassign [cell_centre $inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    error "spares: no cells of unit $unit"
  }
  set low  [expr {(1.0 - $spare_dense_share) / 2.0}]
  set high [expr {1.0 - $low}]
  set box  [list [quantile $xs $low] [quantile $ys $low] [quantile $xs $high] [quantile $ys $high]]
  dict set unit_boxes $unit $box
  puts [format "Spares: %s has %d cells, region %.1f %.1f %.1f %.1f um" $unit [llength $xs] {*}$box]
}

# A dense point inside a band moves to the nearest spot just outside it,
# since units can spread into a channel. A point that lands within half a
# dense pitch of a group already planned is dropped.
set group_clearance 2.0
proc in_band {x y} {
  set footprint [list [expr {$x - $::group_clearance}] [expr {$y - $::group_clearance}] \
                      [expr {$x + $::group_clearance}] [expr {$y + $::group_clearance}]]
  dict for {side box} $::bands {
    if {[boxes_overlap $footprint $box]} {
      return $box
    }
  }
  return {}
}

proc outside_bands {x y} {
  set band [in_band $x $y]
  if {$band eq {}} {
    return [list $x $y]
  }
  lassign $band x0 y0 x1 y1
  set clear [expr {$::group_clearance + 0.5}]
  set best {}
  set best_distance 1e9
  foreach candidate [list [list [expr {$x0 - $clear}] $y] [list [expr {$x1 + $clear}] $y] \
                          [list $x [expr {$y0 - $clear}]] [list $x [expr {$y1 + $clear}]]] {
    lassign $candidate cx cy
    set cy [expr {min(max($cy, $::core_lly + $clear), $::core_ury - $clear)}]
    set cx [expr {min(max($cx, $::core_llx + $clear), $::core_urx - $clear)}]
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {[in_band $cx $cy] eq {} && $distance < $best_distance} {
      set best [list $cx $cy]
      set best_distance $distance
    }
  }
  return $best
}

set dense_units [dict create]
dict for {unit box} $unit_boxes {
  foreach point [grid_points $box $spare_dense_pitch] {
    set point [outside_bands {*}$point]
    if {$point eq {}} {
      continue
    }
    set planned [concat {*}[dict values $groups]]
    if {[nearest_distance {*}$point $planned] < $spare_dense_pitch / 2.0} {
      continue
    }
    dict lappend groups dense $point
    dict lappend dense_units $unit $point
  }
}

# =============================================================================
# Spare flops
# =============================================================================

# The ungated clock nets are the outputs of the clock muxes, found from the
# clock ports.
proc mux_output_net {port} {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        return [$output getNet]
      }
    }
  }
  error "spares: no clock mux on $port"
}
set core_clock_net [mux_output_net core_clk]
set cfg_clock_net  [mux_output_net cfg_clk]
puts "Spares: ungated clock nets [$core_clock_net getName] and [$cfg_clock_net getName]"

proc group_key {grid point} {
  return "$grid [join $point { }]"
}

# Every dense group holds its unit's count of flops, and the group nearest to
# each stage-valid flop holds at least one.
set flop_groups [dict create]
foreach entry $spare_dense_units {
  lassign $entry unit count
  if {[dict exists $dense_units $unit]} {
    foreach point [dict get $dense_units $unit] {
      dict set flop_groups [group_key dense $point] [lrepeat $count core]
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  foreach pattern $spare_flop_anchors {
    if {[string match $pattern [$inst getName]]} {
      lassign [cell_centre $inst] x y
      set best {}
      set best_distance 1e9
      dict for {grid points} $groups {
        foreach point $points {
          set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
          if {$distance < $best_distance} {
            set best [group_key $grid $point]
            set best_distance $distance
          }
        }
      }
      if {![dict exists $flop_groups $best]} {
        dict set flop_groups $best core
      }
    }
  }
}

# The cfg_clk flops are taken from the dense groups nearest to the status
# synchronizers on cfg_clk, which lie in the register unit.
set anchor_x 0.0
set anchor_y 0.0
set anchors 0
foreach iterm [$cfg_clock_net getITerms] {
  set inst [$iterm getInst]
  foreach pattern $spare_cfg_anchors {
    if {[string match $pattern [$inst getName]]} {
      lassign [cell_centre $inst] x y
      set anchor_x [expr {$anchor_x + $x}]
      set anchor_y [expr {$anchor_y + $y}]
      incr anchors
    }
  }
}
if {$anchors == 0} {
  error "spares: no status synchronizer on [$cfg_clock_net getName]"
}
set anchor_x [expr {$anchor_x / $anchors}]
set anchor_y [expr {$anchor_y / $anchors}]
set nearby_groups {}
foreach point [dict get $groups dense] {
  lappend nearby_groups [list [expr {hypot([lindex $point 0] - $anchor_x, [lindex $point 1] - $anchor_y)}] $point]
}
set cfg_left $spare_cfg_flops
foreach entry [lsort -real -index 0 $nearby_groups] {
  set key    [group_key dense [lindex $entry 1]]
  set clocks [dict get $flop_groups $key]
  for {set index 0} {$index < [llength $clocks] && $cfg_left > 0} {incr index} {
    lset clocks $index cfg
    incr cfg_left -1
  }
  dict set flop_groups $key $clocks
}
puts [format "Spares: status synchronizers at %.1f %.1f um" $anchor_x $anchor_y]

# =============================================================================
# Insertion
# =============================================================================

# Rows by their lower edge, for the orientation of each group's two rows.
set row_orients [dict create]
foreach row [$block getRows] {
  dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}
set row_dbu  [[[lindex [$block getRows] 0] getSite] getHeight]
set site_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
set core_box [$block getCoreArea]

proc master_of {base} {
  set master [$::db findMaster ${base}_ASAP7_75t_$::spare_flavor]
  if {$master eq "NULL"} {
    error "spares: no master ${base}_ASAP7_75t_$::spare_flavor"
  }
  return $master
}

set spare_cells {}
set spare_area  0.0
set spare_flops 0
dict for {grid points} $groups {
  set rows    [lsort -real -unique [lmap point $points {lindex $point 1}]]
  set columns [dict create]
  foreach point $points {
    dict lappend columns [lindex $point 1] [lindex $point 0]
  }

  foreach point $points {
    lassign $point x y
    set row    [lsearch -real -exact $rows $y]
    set column [lsearch -real -exact [lsort -real [dict get $columns $y]] $x]
    set prefix [format "spare_%s_%02d_%02d" $grid $row $column]

    set members {}
    foreach entry $spare_group {
      lassign $entry base count
      for {set index 0} {$index < $count} {incr index} {
        lappend members [list $base $index]
      }
    }
    set clocks {}
    if {[dict exists $flop_groups [group_key $grid $point]]} {
      set clocks [dict get $flop_groups [group_key $grid $point]]
    }
    for {set index 0} {$index < [llength $clocks]} {incr index} {
      lappend members [list $spare_flop $index]
      incr spare_flops
    }

    # Two rows of about equal length, centred on the grid point.
    set total 0
    foreach member $members {
      incr total [[master_of [lindex $member 0]] getWidth]
    }
    set line_y [expr {round(($y * $dbu - [$core_box yMin]) / $row_dbu - 1) * $row_dbu + [$core_box yMin]}]
    set start_x [expr {round(($x * $dbu - $total / 4.0 - [$core_box xMin]) / $site_dbu) * $site_dbu + [$core_box xMin]}]
    set cursor $start_x
    set line 0

    # Every input hangs on the TIELO net, the flop's clock aside. The TIEHI
    # output is left open for a fix that needs a constant 1.
    set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
    $tie_net setSigType SIGNAL
    set gates {}
    foreach member $members {
      lassign $member base index
      set master [master_of $base]
      set inst [odb::dbInst_create $block $master ${prefix}_${base}_$index]
      if {$line == 0 && $cursor - $start_x + [$master getWidth] > $total / 2.0 + $site_dbu} {
        set line 1
        set cursor $start_x
      }
      set origin_y [expr {$line_y + $line * $row_dbu}]
      $inst setOrient [expr {[dict exists $row_orients $origin_y] ? [dict get $row_orients $origin_y] : "R0"}]
      $inst setLocation $cursor $origin_y
      $inst setPlacementStatus PLACED
      set cursor [expr {$cursor + [$master getWidth]}]
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      lappend spare_cells $inst

      if {$base ne $spare_flop} {
        lappend gates $inst
      }
      foreach iterm [$inst getITerms] {
        if {$base eq $spare_tie_low && [$iterm isOutputSignal]} {
          $iterm connect $tie_net
        } elseif {![$iterm isInputSignal]} {
          continue
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          set clock [lindex $clocks $index]
          $iterm connect [expr {$clock eq "cfg" ? $cfg_clock_net : $core_clock_net}]
        } else {
          $iterm connect $tie_net
        }
      }
    }

    # Gates and tie nets are kept from repair, buffering and tie repair. The
    # flops are not, because the tree builder stops at a sink it may not
    # touch.
    $tie_net setDoNotTouch 1
    foreach inst $gates {
      $inst setDoNotTouch 1
    }
  }
}
global_connect

puts [format "Spares: %d groups (%s), %d cells, %d flops, %.1f um2" \
  [llength [concat {*}[dict values $groups]]] \
  [join [lmap grid [dict keys $groups] {format "%s %d" $grid [llength [dict get $groups $grid]]}] ", "] \
  [llength $spare_cells] $spare_flops $spare_area]
