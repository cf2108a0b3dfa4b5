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

# The flops of both clocks are dealt into chains of near-equal length by
# location: vertical strips, each chain running north on the west half of its
# strip and back south on the east half, so both ends lie near the south edge.
# The shared chain takes the cfg_clk flops first and its own strip of core_clk
# flops behind a lockup latch.
proc stitch_scan_chains {chain_file} {
  set block [ord::get_db_block]
  lassign $::scan_chain_clocks main_clock shared_clock
  set shared $::scan_shared_chain

  # Scan flops by clock
  set domain [dict create]
  set flops  [dict create $main_clock {} $shared_clock {}]
  foreach clock $::scan_chain_clocks {
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
      set inst [$block findInst [get_full_name $cell]]
      if {![is_scan_flop $inst] || [is_spare $inst]} {
        continue
      }
      if {[dict exists $domain [$inst getName]]} {
        error "scan flop [$inst getName] is clocked by $clock and [dict get $domain [$inst getName]]"
      }
      dict set domain [$inst getName] $clock
      dict lappend flops $clock $inst
    }
  }
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![is_spare $inst] && ![dict exists $domain [$inst getName]]} {
      error "scan flop [$inst getName] has no clock of a scan chain"
    }
  }

  # Chain lengths
  set lead  [dict get $flops $shared_clock]
  set total [expr {[llength [dict get $flops $main_clock]] + [llength $lead]}]
  set strip_lengths {}
  for {set index 0} {$index < $::scan_chain_count} {incr index} {
    set length [expr {($index + 1) * $total / $::scan_chain_count - $index * $total / $::scan_chain_count}]
    if {$index == $shared} {
      set length [expr {$length - [llength $lead]}]
    }
    if {$length < 2} {
      error "scan chain $index gets $length $main_clock flops"
    }
    lappend strip_lengths $length
  }

  set strips [order_by_location [dict get $flops $main_clock] $strip_lengths]
  set lead   [move_first_stage_from_end \
    [lindex [order_by_location $lead [list [llength $lead]]] 0] $domain]

  set enable_net [[$block findBTerm $::scan_enable_port] getNet]
  set listing [open $chain_file w]
  puts $listing "# Scan chains written by stitch_scan_chains (flow/scan.tcl)"
  for {set index 0} {$index < $::scan_chain_count} {incr index} {
    set chain [move_first_stage_from_end [lindex $strips $index] $domain]
    set clock $main_clock
    set lockup {}
    if {$index == $shared} {
      set lockup [insert_lockup $index [lindex $lead end] [lindex $chain 0]]
      set chain  [concat $lead $chain]
      set clock  $shared_clock+$main_clock
    }
    if {[llength $chain] > $::scan_chain_limit} {
      error "scan chain $index holds [llength $chain] flops, above $::scan_chain_limit"
    }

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
      if {$lockup ne {} && $inst eq [lindex $lead end]} {
        [$lockup findITerm D] connect $net
        set net [output_net $lockup Q]
      }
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
      if {$lockup ne {} && $inst eq [lindex $lead end]} {
        puts $listing "  lockup [$lockup getName]"
      }
    }
    puts [format "Scan: chain %2d  %-18s %5d flops" $index $clock [llength $chain]]
  }
  close $listing

  # Timing repair would size the lockup latches up as cells of the functional
  # paths that they only touch through a scan input, and the chain checks
  # know them by their master.
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq [[ord::get_db] findMaster $::scan_lockup_cell]} {
      $inst setDoNotTouch 1
    }
  }
}

# The latch sits between the two flops that it joins and takes its clock from
# the leaf net of the cfg_clk flop before it, so that it holds that flop's
# data for half a cycle whatever the skew between the two trees.
proc insert_lockup {index before after} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::scan_lockup_cell]
  if {$master eq "NULL"} {
    error "lockup cell $::scan_lockup_cell is not in the libraries"
  }
  set clock_net [[$before findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan flop [$before getName] has no clock net"
  }
  set latch [odb::dbInst_create $block $master scan_lockup_$index]
  [$latch findITerm CLK] connect $clock_net

  set first  [$before getBBox]
  set second [$after getBBox]
  $latch setLocation [expr {([$first xMin] + [$second xMin]) / 2}] \
    [expr {([$first yMin] + [$second yMin]) / 2}]
  $latch setPlacementStatus PLACED
  return $latch
}

proc is_spare {inst} {
  foreach pattern $::scan_spare_cells {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}

proc order_by_location {flops lengths} {
  set located {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend located [list $inst \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set located [lsort -integer -index 1 $located]

  set chains {}
  set start 0
  foreach length $lengths {
    set end   [expr {$start + $length}]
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
  if {$start != [llength $located]} {
    error "[llength $located] flops dealt into chains of $start"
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

proc output_net {inst {pin QN}} {
  set iterm [$inst findITerm $pin]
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
