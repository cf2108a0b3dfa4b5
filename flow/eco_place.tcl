# -----------------------------------------------------------------------------
# eco_place.tcl   ECO cells into the freed filler sites
# -----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

set result_dir $::env(RESULT_DIR)

read_db $result_dir/eco_scan.odb
set block [ord::get_db_block]

proc read_list {file} {
  set stream [open $file]
  set names {}
  while {[gets $stream line] >= 0} {
    if {$line ne "" && ![string match #* $line]} {
      lappend names $line
    }
  }
  close $stream
  return $names
}

# =============================================================================
# Fillers out
# =============================================================================

proc count_fillers {} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      incr count
    }
  }
  return $count
}

set fillers [count_fillers]
remove_fillers
puts "ECO: $fillers fillers removed, [count_fillers] left"

# =============================================================================
# Legalization of the new cells alone
# =============================================================================

# Every base cell is locked while the placer runs and set back afterwards,
# so only the ECO's cells take sites.
set new_cells [read_list $result_dir/eco_cells.txt]
foreach name $new_cells {
  set new($name) 1
  lassign [[$block findInst $name] getLocation] x y
  set start($name) [list $x $y]
}

set locked {}
foreach inst [$block getInsts] {
  if {[info exists new([$inst getName])]} {
    continue
  }
  set base_place([$inst getName]) [concat [$inst getLocation] [$inst getOrient]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

detailed_placement
check_placement -verbose

foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# =============================================================================
# Checks
# =============================================================================

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists base_place($name)] && [concat [$inst getLocation] [$inst getOrient]] ne $base_place($name)} {
    puts "ECO: base cell $name moved"
    incr moved
  }
}
if {$moved > 0} {
  error "ECO: $moved base cells moved in legalization"
}

set furthest 0.0
foreach name $new_cells {
  lassign [[$block findInst $name] getLocation] x y
  lassign $start($name) x0 y0
  set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double([$block getDbUnitsPerMicron])}]
  set furthest [expr {max($furthest, $distance)}]
}
puts [format "ECO: %d new cells placed, largest move from the first place %.2f um" [llength $new_cells] $furthest]

set stream [open $result_dir/eco_place.rpt w]
puts $stream "# ECO placement counts, written by flow/eco_place.tcl"
puts $stream "fillers_removed            $fillers"
puts $stream [format "largest_move_um            %.2f" $furthest]
close $stream

write_db $result_dir/eco_placed.odb
