# -----------------------------------------------------------------------------
# scan.tcl   Scan flop swap and chain stitching by location
# -----------------------------------------------------------------------------

# =============================================================================
# Flop swap, run on the floorplan
# =============================================================================

# The kit's scan flop has only QN, as the plain flop does, so the swap keeps
# the function and every chain inverts at each stage. A new instance takes the
# old name because the two masters differ in their pins.
proc swap_scan_flops {} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  array set twin $::scan_flop_map

  set plain {}
  foreach inst [$block getInsts] {
    if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> cell flavor]} {
      continue
    }
    if {![info exists twin($cell)] || [scan_excluded [$inst getName]]} {
      continue
    }
    lappend plain [list $inst $twin($cell)_$flavor]
  }

  foreach item $plain {
    lassign $item inst twin_name
    set name   [$inst getName]
    set master [$db findMaster $twin_name]
    if {$master eq "NULL"} {
      error "scan flop $twin_name is not in the libraries"
    }
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
  }
  puts "Scan: [llength $plain] flops swapped for scan flops"
}

proc scan_excluded {name} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# =============================================================================
# Chain stitching, run after a first global placement
# =============================================================================

# Each clock's scan flops are cut into its chains by location: vertical strips
# of equal count, each chain running north on the west half of its strip and
# back south on the east half, so both ends lie near the south edge.
proc stitch_scan_chains {chain_file} {
  set block [ord::get_db_block]

  set domain [dict create]
  set chains {}
  foreach {clock count} $::scan_chain_clocks {
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
      set inst [$block findInst [get_full_name $cell]]
      if {![is_scan_flop $inst]} {
        continue
      }
      if {[dict exists $domain [$inst getName]]} {
        error "scan flop [$inst getName] is clocked by $clock and [dict get $domain [$inst getName]]"
      }
      dict set domain [$inst getName] $clock
      lappend flops $inst
    }
    foreach chain [order_by_location $flops $count] {
      lappend chains [list $clock $chain]
    }
  }

  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![dict exists $domain [$inst getName]]} {
      error "scan flop [$inst getName] has no clock of a scan chain"
    }
  }
  if {[llength $chains] != 16} {
    error "expected 16 scan chains, made [llength $chains]"
  }

  set enable_net [[$block findBTerm $::scan_enable_port] getNet]
  set listing [open $chain_file w]
  set index 0
  foreach item $chains {
    lassign $item clock chain
    set chain [move_first_stage_from_end $chain $domain]

    set scan_in  [$block findBTerm "$::scan_in_port\[$index\]"]
    set scan_out [$block findBTerm "$::scan_out_port\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "$::scan_in_port\[$index\]"]
      $scan_in connect $net
    }
    foreach inst $chain {
      [$inst findITerm SI] connect $net
      [$inst findITerm SE] connect $enable_net
      set net [output_net $inst]
    }
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tie_net ne "NULL"} {
      remove_dead_drivers $tie_net
    }

    puts $listing "chain $index $clock [llength $chain]"
    foreach inst $chain {
      puts $listing "  [$inst getName]"
    }
    puts [format "Scan: chain %2d  %-8s %5d flops" $index $clock [llength $chain]]
    incr index
  }
  close $listing
}

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}

proc order_by_location {flops count} {
  set located {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend located [list $inst \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set located [lsort -integer -index 1 $located]

  set total [llength $located]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end   [expr {($chain + 1) * $total / $count}]
    set strip [lrange $located $start [expr {$end - 1}]]
    set half  [expr {([llength $strip] + 1) / 2}]
    set north [lsort -integer -increasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    set order {}
    foreach item [concat $north $south] {
      lappend order [lindex $item 0]
    }
    lappend chains $order
    set start $end
  }
  return $chains
}

# A chain must not end on the first stage of a synchronizer, whose output is
# then a crossing that reaches a port. Such a flop trades places with the last
# ordinary flop of the chain.
proc move_first_stage_from_end {chain domain} {
  set last [expr {[llength $chain] - 1}]
  if {![is_first_stage [lindex $chain $last] $domain]} {
    return $chain
  }
  for {set position [expr {$last - 1}]} {$position >= 0} {incr position -1} {
    if {![is_first_stage [lindex $chain $position] $domain]} {
      set flop  [lindex $chain $last]
      set chain [lreplace $chain $last $last [lindex $chain $position]]
      return [lreplace $chain $position $position $flop]
    }
  }
  error "scan chain holds only synchronizer first stages"
}

proc is_first_stage {inst domain} {
  foreach pattern $::sync_first_stage {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set source [[$driver getInst] getName]
  set clock  [dict get $domain [$inst getName]]
  return [expr {[dict exists $domain $source] && [dict get $domain $source] ne $clock}]
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties the scan outputs low. Once a port has left its tie net, the
# buffers and tie cells that drove only that net are removed.
proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_drivers $input
    }
  }
}
