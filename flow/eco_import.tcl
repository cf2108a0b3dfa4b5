# -----------------------------------------------------------------------------
# eco_import.tcl   ECO cones, new scan flops and chain insertion
# -----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/scan.tcl
set_thread_count $thread_count

set base_dir   $::env(BASE_DIR)
set result_dir $::env(RESULT_DIR)

read_db $base_dir/route.odb
set db    [ord::get_db]
set block [ord::get_db_block]

# =============================================================================
# Edit script procedures
# =============================================================================

set new_cells     {}
set new_registers {}
set changed_nets  [dict create]
set swept_cells   {}
array set eco_net {}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name in the layout"
  }
  return $inst
}

proc touch_net {net} {
  if {$net ne "NULL"} {
    dict set ::changed_nets [$net getName] 1
  }
}

proc layout_net {name} {
  if {![info exists ::eco_net($name)]} {
    set ::eco_net($name) [odb::dbNet_create $::block $name]
  }
  return $::eco_net($name)
}

proc eco_leaf_register {name register pin} {
  set iterm [[find_inst $register] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  set ::eco_net($name) $net
}

# A cone net that a layout gate already computes is taken from its output.
proc eco_leaf_gate {name gate pin} {
  eco_leaf_register $name $gate $pin
}

# An input port meets its buffer at the pin, and the logic reads the
# buffer's output, so the cone is joined there and the port keeps one load.
proc eco_leaf_port {name port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "ECO: no port $port"
  }
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[[$inst getMaster] getName] eq $::port_buffer_cell} {
      set ::eco_net($name) [[$inst findITerm Y] getNet]
      return
    }
  }

  # A port whose logic reads it through an inverter of its own has no port
  # buffer, so the new logic gets one, and no gate meets the pin unbuffered.
  set buffer [create_inst eco_port_buffer_$name $::port_buffer_cell]
  [$buffer findITerm A] connect $net
  touch_net $net
  set ::eco_net($name) [odb::dbNet_create $::block $name]
  [$buffer findITerm Y] connect $::eco_net($name)
}

proc connect_pins {inst pins} {
  foreach {pin name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "ECO: [$inst getName] has no pin $pin"
    }
    set net [layout_net $name]
    $iterm connect $net
    touch_net $net
  }
}

proc create_inst {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: cell $master_name is not in the libraries"
  }
  set inst [odb::dbInst_create $::block $master $name]
  lappend ::new_cells $name
  return $inst
}

proc eco_register {name master pins} {
  connect_pins [create_inst $name $master] $pins
  lappend ::new_registers $name
}

proc eco_gate {name master pins} {
  connect_pins [create_inst $name $master] $pins
}

# The register's old data net is kept for the sweep.
set sweep_nets {}
proc eco_data {register name} {
  set iterm [[find_inst $register] findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  touch_net $old
  lappend ::sweep_nets $old
  set net [layout_net $name]
  $iterm connect $net
  touch_net $net
}

proc eco_clock {register references} {
  set ::clock_references($register) $references
}

# =============================================================================
# Cone import
# =============================================================================

source $result_dir/eco_edit.tcl
puts "ECO: [llength $new_cells] cells added, [llength $new_registers] of them registers"

# =============================================================================
# Sweep
# =============================================================================

# A gate goes once none of its outputs has a load. Flops, macros, clock
# cells, tie, tap and fill cells always stay.
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  if {[string match TIE* [$master getName]] || [$inst isDoNotTouch]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        return 0
      }
    }
  }
  return 1
}

set pending $sweep_nets
while {[llength $pending] > 0} {
  set next {}
  foreach net $pending {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset changed_nets [$net getName]
      odb::dbNet_destroy $net
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![sweepable $inst]} {
        continue
      }
      set inputs {}
      foreach pin [$inst getITerms] {
        set pin_net [$pin getNet]
        if {$pin_net eq "NULL"} {
          continue
        }
        if {[$pin isInputSignal]} {
          lappend inputs $pin_net
        } else {
          lappend next $pin_net
        }
      }
      lappend swept_cells [$inst getName]
      odb::dbInst_destroy $inst
      foreach input $inputs {
        touch_net $input
        lappend next $input
      }
    }
  }
  set pending [lsort -unique $next]
}
puts "ECO: [llength $swept_cells] gates swept"

# =============================================================================
# Scan flops
# =============================================================================

swap_scan_flops
foreach name $new_registers {
  if {![is_scan_flop [find_inst $name]]} {
    error "ECO: new register $name is no scan flop"
  }
}

# =============================================================================
# First places
# =============================================================================

# Each new cell starts at the mean place of the placed u_regs cells that
# share its nets, or of any placed cell that does, and legalization moves it
# into the freed sites later.
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc neighbours {inst placed} {
  set unit {}
  set other {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    foreach pin [$net getITerms] {
      set peer [$pin getInst]
      if {$peer eq $inst || ![dict exists $placed [$peer getName]]} {
        continue
      }
      set center [inst_center $peer]
      if {[string match u_regs.* [$peer getName]]} {
        lappend unit $center
      } else {
        lappend other $center
      }
    }
  }
  return [expr {[llength $unit] > 0 ? $unit : $other}]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst getName] ni $new_cells && [$inst isPlaced]} {
    dict set placed [$inst getName] 1
  }
}
set unplaced $new_cells
for {set round 0} {$round < 10 && [llength $unplaced] > 0} {incr round} {
  set left {}
  foreach name $unplaced {
    set inst [find_inst $name]
    set points [neighbours $inst $placed]
    if {[llength $points] == 0} {
      lappend left $name
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
    $inst setPlacementStatus PLACED
    dict set placed $name 1
  }
  set unplaced $left
}
if {[llength $unplaced] > 0} {
  error "ECO: no place found for $unplaced"
}

# =============================================================================
# Clock leaves
# =============================================================================

# A new flop joins the leaf net that clocks most of its reference flops, the
# nearer one where two clock as many. The net must be driven through plain
# clock buffers from the root, with no clock gate and no offset buffer of the
# schedule on the way, and must clock no macro.
proc check_leaf {net} {
  if {[$net getSigType] ne "CLOCK"} {
    error "ECO: [$net getName] is no clock net"
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      error "ECO: leaf [$net getName] clocks a macro"
    }
  }
  set level $net
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [$level getFirstOutput]
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [string match clock_offset* [$inst getName]]} {
      error "ECO: leaf [$net getName] lies behind [$inst getName] ($master)"
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return
    }
    set level $input
  }
}

set leaf_use [dict create]
foreach name $new_registers {
  set count [dict create]
  foreach reference $clock_references($name) {
    dict incr count [[[find_inst $reference] findITerm CLK] getNet]
  }
  set most [tcl::mathfunc::max {*}[dict values $count]]
  set flop [find_inst $name]
  lassign [inst_center $flop] x y
  set best ""
  dict for {net sinks} $count {
    if {$sinks < $most} {
      continue
    }
    check_leaf $net
    lassign [inst_center [[$net getFirstOutput] getInst]] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$flop findITerm CLK] connect $best
  touch_net $best
  dict lappend leaf_use [$best getName] $name
}
dict for {leaf flops} $leaf_use {
  puts "ECO: clock leaf $leaf takes [llength $flops] new flops: $flops"
}

write_db $result_dir/eco_import.odb

# =============================================================================
# Scan chain insertion
# =============================================================================

# The test sequence shifts as many cycles as the longest chain, so a new flop
# goes only into a core_clk chain that is one short of it, one flop to each.
set chain_limit 987
set chains {}
set stream [open $base_dir/scan_chains.txt]
while {[gets $stream line] >= 0} {
  if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+)} $line -> index clock length]} {
    lappend chains [dict create index $index clock $clock flops {}]
  } elseif {[string trim $line] ne ""} {
    set last [expr {[llength $chains] - 1}]
    set chain [lindex $chains $last]
    dict lappend chain flops [string trim $line]
    lset chains $last $chain
  }
}
close $stream

proc flop_clock {name} {
  foreach reference $::clock_references($name) {
    if {[string match *status_core* $reference] || [string match *enable_sync* $reference]} {
      return core_clk
    }
  }
  return cfg_clk
}

set chain_taken {}
foreach name $new_registers {
  set flop  [find_inst $name]
  set clock [flop_clock $name]
  lassign [inst_center $flop] x y

  set best ""
  foreach chain $chains {
    set index [dict get $chain index]
    set flops [dict get $chain flops]
    if {[dict get $chain clock] ne $clock} {
      continue
    }
    if {$clock eq "core_clk" && ([llength $flops] >= $chain_limit || $index in $chain_taken)} {
      continue
    }
    set position 0
    foreach member $flops {
      lassign [inst_center [find_inst $member]] mx my
      set distance [expr {abs($mx - $x) + abs($my - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $index $position]
        set best_distance $distance
      }
      incr position
    }
  }
  if {$best eq ""} {
    error "ECO: no scan chain can take $name"
  }
  lassign $best index position
  if {$clock eq "core_clk"} {
    lappend chain_taken $index
  }

  # Between the nearest flop and its successor, or ahead of the last flop,
  # so that no chain gets a new end.
  set chain [lindex $chains $index]
  set flops [dict get $chain flops]
  if {$position == [llength $flops] - 1} {
    set successor [lindex $flops $position]
    set neighbour $successor
    set insert $position
  } else {
    set neighbour [lindex $flops $position]
    set successor [lindex $flops [expr {$position + 1}]]
    set insert [expr {$position + 1}]
  }

  set next_si [[find_inst $successor] findITerm SI]
  set chain_net [$next_si getNet]
  [$flop findITerm SI] connect $chain_net
  $next_si disconnect
  $next_si connect [output_net $flop]
  [$flop findITerm SE] connect [[[find_inst $neighbour] findITerm SE] getNet]
  touch_net $chain_net
  touch_net [output_net $flop]
  touch_net [[$flop findITerm SE] getNet]

  dict set chain flops [linsert $flops $insert $name]
  lset chains $index $chain
  puts "ECO: $name into chain $index at $insert, after [lindex $flops [expr {$insert - 1}]]"
}

set listing [open $result_dir/scan_chains.txt w]
foreach chain $chains {
  set flops [dict get $chain flops]
  if {[llength $flops] > $chain_limit} {
    error "ECO: chain [dict get $chain index] holds [llength $flops] flops, over $chain_limit"
  }
  puts $listing "chain [dict get $chain index] [dict get $chain clock] [llength $flops]"
  foreach flop $flops {
    puts $listing "  $flop"
  }
  puts [format "Scan: chain %2d  %-8s %5d flops" [dict get $chain index] [dict get $chain clock] [llength $flops]]
}
close $listing

# =============================================================================
# Records
# =============================================================================

set stream [open $result_dir/eco_cells.txt w]
puts $stream "# Cells added by the ECO, written by flow/eco_import.tcl"
puts $stream [join $new_cells "\n"]
close $stream

set stream [open $result_dir/eco_nets.txt w]
puts $stream "# Nets whose pins the ECO changed, written by flow/eco_import.tcl"
foreach name [lsort [dict keys $changed_nets]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $stream $name
  }
}
close $stream

set stream [open $result_dir/eco_import.rpt w]
puts $stream "# ECO import counts, written by flow/eco_import.tcl"
puts $stream "layout_added               [llength $new_cells]"
puts $stream "layout_removed             [llength $swept_cells]"
puts $stream "changed_nets               [dict size $changed_nets]"
puts $stream "# swept: [join $swept_cells { }]"
close $stream

write_db $result_dir/eco_scan.odb
