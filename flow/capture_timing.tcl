# -----------------------------------------------------------------------------
# capture_timing.tcl   Scan capture cycle timing of the routed block
# -----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set result_dir  $::env(RESULT_DIR)
set capture_dir $::env(CAPTURE_DIR)
set step        $::env(CAPTURE_STEP)
set corner      [expr {[info exists ::env(CAPTURE_CORNER)] ? $::env(CAPTURE_CORNER) : "slow"}]
set domain_file $capture_dir/domains.txt

foreach path [list $result_dir/route.odb $::env(CAPTURE_SDC) $::env(FUNC_SDC)] {
  if {![file readable $path]} {
    puts "CAPTURE FAIL missing input $path"
    exit 1
  }
}

# One corner a session, as for the timing models, so that hold at FF is read
# with the fast clock-to-output delays.
foreach liberty [dict get $corner_libraries $corner] {
  read_liberty $liberty
}
read_db $result_dir/route.odb
set ::clock_tree_built 1
file mkdir $capture_dir

# =============================================================================
# Functional clock of each register
# =============================================================================

# Every register, macro and clock gate is listed with the clock that it takes
# in functional mode, which names its domain in the capture groups.
if {$step eq "domains"} {
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  set stream [open $domain_file.new w]
  puts $stream "# Functional clock of every register, macro and clock gate, written by flow/capture_timing.tcl"
  puts $stream "# instance master clock"
  set count 0
  foreach clock {core_clk cfg_clk} {
    foreach cell [all_registers -clock $clock -cells] {
      puts $stream "[get_full_name $cell] [get_property $cell ref_name] $clock"
      incr count
    }
  }
  foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set clocks [get_property [get_pins -of_objects $cell -filter "name == CLK"] clocks]
    if {[llength $clocks] != 1} {
      puts "CAPTURE FAIL clock gate [get_full_name $cell] takes [llength $clocks] clocks"
      exit 1
    }
    puts $stream "[get_full_name $cell] [get_property $cell ref_name] [get_full_name $clocks]"
    incr count
  }
  close $stream
  if {$count != [llength [all_registers -cells]] + [llength [get_cells -hierarchical -filter "ref_name =~ ICG*"]]} {
    puts "CAPTURE FAIL a register has no functional clock"
    exit 1
  }
  file rename -force $domain_file.new $domain_file
  puts "CAPTURE domains $count instances written to $domain_file"
  exit
}

# =============================================================================
# Parasitics
# =============================================================================

# A given SPEF (sign-off's extraction) is read as it is. Without one, the
# router's own extraction reaches the timer through a SPEF that is read back.
if {[info exists ::env(CAPTURE_SPEF)] && $::env(CAPTURE_SPEF) ne ""} {
  set spef_file $::env(CAPTURE_SPEF)
  if {![file readable $spef_file]} {
    puts "CAPTURE FAIL missing SPEF $spef_file"
    exit 1
  }
  set wires "given SPEF $spef_file"
} else {
  extract_parasitics -ext_model_file $extraction_rules
  set spef_file $capture_dir/capture_$corner.spef
  write_spef $spef_file
  set wires "router extraction with [file tail $extraction_rules]"
}
read_spef $spef_file

# =============================================================================
# Constraints
# =============================================================================

read_sdc $::env(CAPTURE_SDC)
set_propagated_clock [all_clocks]

if {[llength [all_clocks]] != 1 || [get_full_name [all_clocks]] ne "scan_clk"} {
  puts "CAPTURE FAIL expected scan_clk alone, found [get_full_name [all_clocks]]"
  exit 1
}

# =============================================================================
# Endpoints
# =============================================================================

# Endpoints are listed below the slack limit (ps), the worst path of each.
# The default limit of 0 lists the failing endpoints alone.
set slack_limit [expr {[info exists ::env(CAPTURE_SLACK_LIMIT)] ? $::env(CAPTURE_SLACK_LIMIT) : 0}]
if {$slack_limit < 0} {
  puts "CAPTURE FAIL slack limit $slack_limit ps would leave failing endpoints out"
  exit 1
}
set summary_file $capture_dir/summary_$corner.txt
set summary [open $summary_file.new w]
puts $summary "# Capture timing at $corner, written by flow/capture_timing.tcl"
puts $summary "# database $result_dir/route.odb"
puts $summary "# parasitics $wires"
puts $summary "# constraints $::env(CAPTURE_SDC)"
puts $summary "# slack limit $slack_limit ps"
puts $summary [format "%-6s %-6s %12s %12s %8s %8s" corner check worst_ps tns_ps failing listed]

foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -slack_max $slack_limit \
    -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  set list_file $capture_dir/endpoints_${corner}_$check.txt
  set stream [open $list_file.new w]
  puts $stream "# Capture $check endpoints below $slack_limit ps at $corner ($wires), written by flow/capture_timing.tcl"
  puts $stream "# slack_ps startpoint endpoint"
  set failing 0
  set tns 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    puts $stream [format "%.2f %s %s" $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$slack < 0} {
      incr failing
      set tns [expr {$tns + $slack}]
    }
  }
  close $stream
  file rename -force $list_file.new $list_file

  set worst [worst_slack -$delay]
  set sta_tns [total_negative_slack -$delay]
  # The endpoint list and the timer's own total must agree, or the list is
  # missing endpoints.
  if {abs($sta_tns - $tns) > 0.01} {
    puts [format "CAPTURE FAIL %s TNS %.2f ps from the endpoints, %.2f ps from the timer" $check $tns $sta_tns]
    exit 1
  }
  puts $summary [format "%-6s %-6s %12.2f %12.2f %8d %8d" $corner $check $worst $tns $failing [llength $paths]]
  puts [format "CAPTURE %-5s %-5s worst %9.2f ps  TNS %9.2f ps  failing %d" $corner $check $worst $tns $failing]
}
close $summary
file rename -force $summary_file.new $summary_file

# =============================================================================
# Path reports
# =============================================================================

set report_file $capture_dir/paths_$corner.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 2 > $report_file
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 2 >> $report_file

# The worst path of each direction between the functional domains, which
# the functional constraints bound or cut and this cycle times in full.
set registers {core_clk {} cfg_clk {}}
set stream [open $domain_file]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^(\S+) (\S+) (core_clk|cfg_clk)$} $line -> instance master clock]
      && ![string match ICG* $master]} {
    dict lappend registers $clock $instance
  }
}
close $stream

set crossing_file $capture_dir/crossings_$corner.rpt
file delete $crossing_file
foreach {from to} {cfg_clk core_clk core_clk cfg_clk} {
  foreach delay {max min} {
    puts "CAPTURE crossing $from to $to, $delay"
    report_checks -path_delay $delay -from [get_cells [dict get $registers $from]] \
      -to [get_cells [dict get $registers $to]] -format end -group_path_count 5 -digits 2
    report_checks -path_delay $delay -from [get_cells [dict get $registers $from]] \
      -to [get_cells [dict get $registers $to]] -digits 2 >> $crossing_file
  }
}

# Clock gate enables
set enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == ENA"]
foreach delay {max min} {
  puts "CAPTURE clock gate enables, $delay"
  report_checks -path_delay $delay -to $enables -format end -group_path_count 3 -digits 2
}
