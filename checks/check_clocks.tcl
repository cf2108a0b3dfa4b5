# -----------------------------------------------------------------------------
# check_clocks.tcl   Insertion, skew, offsets and slew of the clock trees
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_common.tcl]

set database         [env_value CLOCK_DB route.odb]
set sdc_file         [env_value CLOCK_SDC constraints/kohala_lzd_func.sdc]
set mode             [env_value CLOCK_MODE func]
set parasitics       [env_value CLOCK_PARASITICS extract]
set work_dir         [env_value CLOCK_WORK .]
set insertion_limit  [env_value INSERTION_LIMIT 380]
set skew_limit       [env_value SKEW_LIMIT 60]
set offset_tolerance [env_value OFFSET_TOLERANCE 15]
# Agreed clock arrival at the port registers, as corner and ps pairs, and the
# allowed distance from it.
set port_arrival     [env_value PORT_ARRIVAL {}]
set port_tolerance   [env_value PORT_ARRIVAL_TOLERANCE 15]

set failures 0
proc figure {name value limit verdict source} {
  if {$verdict ni {PASS info}} {
    incr ::failures
  }
  puts [format "FIGURE %-5s %-26s %13s  %-14s %-7s %s" $::mode $name $value $limit $verdict $source]
}

foreach path [list $database $sdc_file] {
  if {![file readable $path]} {
    puts "CLOCK CHECK FAIL missing input $path"
    exit 1
  }
}

# =============================================================================
# Database, constraints and parasitics
# =============================================================================

read_corners
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $wire_rc_script
set_wire_rc -clock -layer $clock_wire_layer

if {$parasitics eq "extract"} {
  extract_parasitics -ext_model_file $extraction_rules
  set spef_file [file join $work_dir $mode.spef]
  write_spef $spef_file
  read_spef $spef_file
  set wires "extracted"
} else {
  estimate_parasitics -placement
  set wires "placement estimate"
}
set source "$database ($wires, $sdc_file)"

# =============================================================================
# Insertion, skew and scheduled offsets, functional mode at SS
# =============================================================================

if {$mode eq "func"} {
  # Sinks: register clock pins and the macro clock pins, by name
  set arrivals [dict create]
  foreach pin [all_registers -clock core_clk -clock_pins] {
    dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  set registers [dict size $arrivals]
  set macros [get_cells -hierarchical -filter "ref_name == $macro_master"]
  set macro_pins [get_pins -of_objects $macros -filter "name =~ *clk"]
  foreach pin $macro_pins {
    dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  puts [format "  core_clk sinks: %d register clock pins, %d macro clock pins, %d in all" \
    $registers [llength $macro_pins] [dict size $arrivals]]
  if {[llength $macro_pins] != 2 * [llength $macros] || [llength $macros] == 0} {
    figure "macro clock pins" [llength $macro_pins] "rclk, wclk" FAIL $source
  }

  set latest [lindex [lsort -real -decreasing -stride 2 -index 1 $arrivals] 0]
  set worst [dict get $arrivals $latest]
  figure "insertion delay, max" [format %.1f $worst] "<= $insertion_limit ps" \
    [expr {$worst <= $insertion_limit ? "PASS" : "FAIL"}] $source
  puts "  latest sink $latest"

  # Offsets come from the flow settings as pin pattern and offset pairs.
  set offsets {}
  if {[llength [lindex $clock_offsets 0]] == 2} {
    foreach entry $clock_offsets {
      lappend offsets {*}$entry
    }
  } else {
    set offsets $clock_offsets
  }
  set plain $arrivals
  foreach {pattern intent} $offsets {
    foreach pin [get_pins $pattern] {
      dict unset plain [get_full_name $pin]
    }
  }

  set values [lsort -real [dict values $plain]]
  set mean 0.0
  foreach value $values {
    set mean [expr {$mean + $value}]
  }
  set mean [expr {$mean / [llength $values]}]
  set skew [expr {[lindex $values end] - [lindex $values 0]}]
  puts [format "  %d sinks without offset: arrival %.1f to %.1f ps, mean %.1f ps" \
    [llength $values] [lindex $values 0] [lindex $values end] $mean]
  figure "skew without offset" [format %.1f $skew] "<= $skew_limit ps" \
    [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}] $source

  foreach {pattern intent} $offsets {
    set pins [get_pins $pattern]
    if {[llength $pins] == 0} {
      figure "offset $pattern" "no pins" "$intent +- $offset_tolerance ps" FAIL $source
      continue
    }
    set low  Inf
    set high -Inf
    set worst_miss 0.0
    foreach pin $pins {
      set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
      set low    [expr {min($low, $offset)}]
      set high   [expr {max($high, $offset)}]
      set miss   [expr {abs($offset - $intent)}]
      if {$miss >= $worst_miss} {
        set worst_miss $miss
        set worst_pin  [get_full_name $pin]
      }
    }
    puts [format "  %s: %d pins at %+.1f to %+.1f ps, furthest from intent %s" \
      $pattern [llength $pins] $low $high $worst_pin]
    figure "offset $intent ps" [format "%+.1f..%+.1f" $low $high] "$intent +- $offset_tolerance ps" \
      [expr {$worst_miss <= $offset_tolerance ? "PASS" : "FAIL"}] $source
  }
}

# =============================================================================
# Port-register arrival, functional mode at every corner
# =============================================================================

# The port budgets count from the mean clock arrival at the core_clk
# registers, midway between early and late. The neighbours balance their own
# trees to one agreed arrival for each corner, so both that mean and the mean
# over the registers on port paths are held to it.
proc corner_arrivals {pins corner {pick middle}} {
  set found [dict create]
  foreach pin $pins {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 6 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\(core_clk \^\) r (-?\d+(?:\.\d+)?):(-?\d+(?:\.\d+)?)} $text -> early late]} {
      puts "CLOCK CHECK FAIL unread arrival of [get_full_name $pin] at $corner: $text"
      exit 1
    }
    if {$pick eq "late"} {
      dict set found [get_full_name $pin] $late
    } else {
      dict set found [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
  }
  return $found
}

proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

if {$mode eq "func"} {
  if {[llength $port_arrival] == 0 || [llength $port_arrival] % 2} {
    figure "port-register arrival" "no figure" "corner ps pairs" FAIL $source
  } else {
    # Registers of core_clk that a clock tree buffer drives: clock gates and
    # the macros are no sinks of the tree.
    set registers {}
    foreach pin [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell ref_name] eq $macro_master || [string match ICG* [get_property $cell ref_name]]} {
        continue
      }
      lappend registers $pin
    }
    # Registers on port paths: data inputs and outputs, neither clocks, scan
    # nor resets.
    set data_inputs {}
    foreach port [all_inputs -no_clocks] {
      if {![regexp {^(scan_|.*rst)} [get_full_name $port]]} {
        lappend data_inputs $port
      }
    }
    set port_cells [dict create]
    foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
      dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
      if {![get_property $pin is_port]} {
        dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
    set port_registers {}
    foreach pin $registers {
      if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
        lappend port_registers $pin
      }
    }
    puts [format "  port registers: %d of %d core_clk registers" [llength $port_registers] [llength $registers]]
    if {[llength $port_registers] == 0 || [llength $registers] == 0} {
      figure "port-register arrival" "no registers" "" FAIL $source
    }
    foreach {corner agreed} $port_arrival {
      set all_mean  [mean_of [dict values [corner_arrivals $registers $corner]]]
      set port_mean [mean_of [dict values [corner_arrivals $port_registers $corner]]]
      foreach {name value} [list "mean arrival, $corner" $all_mean "port-register mean, $corner" $port_mean] {
        figure $name [format %.1f $value] "$agreed +- $port_tolerance ps" \
          [expr {abs($value - $agreed) <= $port_tolerance ? "PASS" : "FAIL"}] $source
      }
    }
  }
}

# =============================================================================
# Insertion, skew and scheduled offsets, functional mode at FF
# =============================================================================

# The limits bind at SS only, so these figures are printed for the
# neighbours alone. Each sink is read as at SS, by its late rising arrival,
# and the offsets count from the fast mean of the sinks without offset.
if {$mode eq "func"} {
  set fast_corner fast
  set fast_limit  "no limit at FF"
  if {$fast_corner ni [dict keys $corner_libraries]} {
    figure "insertion delay, max, fast" "no corner" $fast_limit FAIL $source
  } else {
    set sink_pins [concat [all_registers -clock core_clk -clock_pins] $macro_pins]
    set fast [corner_arrivals $sink_pins $fast_corner late]
    if {[dict size $fast] != [dict size $arrivals]} {
      figure "insertion delay, max, fast" "[dict size $fast] sinks" \
        "[dict size $arrivals] at SS" FAIL $source
    }

    set latest [lindex [lsort -real -decreasing -stride 2 -index 1 $fast] 0]
    figure "insertion delay, max, fast" [format %.1f [dict get $fast $latest]] \
      $fast_limit info $source
    puts "  latest sink at $fast_corner $latest"

    set fast_plain [dict filter $fast script {name value} {dict exists $plain $name}]
    set values [lsort -real [dict values $fast_plain]]
    if {[llength $values] == 0} {
      figure "skew without offset, fast" "no sinks" $fast_limit FAIL $source
    } else {
      set fast_mean [mean_of $values]
      puts [format "  %d sinks without offset at %s: arrival %.1f to %.1f ps, mean %.1f ps" \
        [llength $values] $fast_corner [lindex $values 0] [lindex $values end] $fast_mean]
      figure "skew without offset, fast" [format %.1f [expr {[lindex $values end] - [lindex $values 0]}]] \
        $fast_limit info $source

      foreach {pattern intent} $offsets {
        set low  Inf
        set high -Inf
        foreach pin [get_pins $pattern] {
          set offset [expr {[dict get $fast [get_full_name $pin]] - $fast_mean}]
          set low    [expr {min($low, $offset)}]
          set high   [expr {max($high, $offset)}]
        }
        if {$low == Inf} {
          figure "offset $intent ps, fast" "no pins" $fast_limit FAIL $source
        } else {
          figure "offset $intent ps, fast" [format "%+.1f..%+.1f" $low $high] $fast_limit info $source
        }
      }
    }
  }
}

# =============================================================================
# Clock tree slew, every corner of this mode
# =============================================================================

# The limit is the SDC's own set_max_transition -clock_path, the least one
# if it sets several.
set slew_limit {}
set handle [open $sdc_file]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*set_max_transition\s} $line] && [regexp {\s-clock_path\s} $line]
      && [regexp {\s(\d+(?:\.\d+)?)(?:\s|$)} $line -> value]} {
    if {$slew_limit eq {} || $value < $slew_limit} {
      set slew_limit $value
    }
  }
}
close $handle

# Every pin that a clock reaches, through buffers, muxes and clock gates, up
# to the register clock pins. The timer gives one corner's slews only in its
# report, so the report is read back.
set sources {}
foreach clock [all_clocks] {
  lappend sources {*}[get_property $clock sources]
}
set tree_pins {}
foreach pin [get_fanout -from $sources] {
  if {![get_property $pin is_port]} {
    lappend tree_pins $pin
  }
}
puts "  clock tree pins: [llength $tree_pins] of [llength [all_clocks]] clocks"

foreach scene [get_scenes] {
  set corner [get_name $scene]
  sta::redirect_string_begin
  foreach pin $tree_pins {
    report_slews -corner $corner $pin
  }
  set report [sta::redirect_string_end]

  set worst 0.0
  set worst_pin {}
  set lines 0
  foreach line [split $report "\n"] {
    if {$line eq ""} {
      continue
    }
    if {![regexp {^(\S+) \^ [\d.]+:([\d.]+) v [\d.]+:([\d.]+)$} $line -> name rise fall]} {
      puts "CLOCK CHECK FAIL unread slew line: $line"
      exit 1
    }
    incr lines
    if {max($rise, $fall) >= $worst} {
      set worst     [expr {max($rise, $fall)}]
      set worst_pin $name
    }
  }
  if {$lines != [llength $tree_pins]} {
    puts "CLOCK CHECK FAIL $lines slews read for [llength $tree_pins] pins at $corner"
    exit 1
  }
  if {$slew_limit eq {}} {
    figure "clock slew, $corner" [format %.1f $worst] "no SDC limit" FAIL $source
  } else {
    figure "clock slew, $corner" [format %.1f $worst] "<= $slew_limit ps" \
      [expr {$worst <= $slew_limit ? "PASS" : "FAIL"}] $source
  }
  puts "  worst slew at $corner: $worst_pin"
}

if {$failures > 0} {
  puts "CLOCK CHECK FAIL $failures figures ($mode)"
  exit 1
}
puts "CLOCK CHECK PASS ($mode)"
