# -----------------------------------------------------------------------------
# check_clear_bound.tcl   Insertion-delay condition of the STATUS clear
# -----------------------------------------------------------------------------
#
# A clear written before core_rst_n rises is used up in the core reset only
# while the cfg_clk insertion delay at clear_toggle and the toggle path
# together exceed the core_clk insertion delay at the first stage of
# clear_sync by less than one core_clk period (Kohala-LZD Interface, section
# 9). The constraints bound the toggle path alone, from the clock pin. This
# check reads, at each corner, the late cfg_clk arrival at clear_toggle, the
# toggle path to the first stage's data pin and that stage's setup time, and
# the early core_clk arrival at the first stage, and holds
#
#   cfg arrival + toggle path + setup - core arrival < core_clk period
#
# Setup is counted although the condition does not name it, which makes the
# check stricter than the text.

source [file join [file dirname [info script]] check_common.tcl]

set database   [env_value CLEAR_DB build/pnr/route.odb]
set sdc_file   [env_value CLEAR_SDC constraints/kohala_lzd_func.sdc]
set spef_file  [env_value CLEAR_SPEF ""]
# The bound, in ps; the core_clk period unless given.
set bound      [env_value CLEAR_BOUND ""]
set launch_pattern  {u_regs.clear_toggle*}
set capture_pattern {u_regs.u_clear_sync.data_sync_stage1*}

proc fail {text} {
  puts "CLEAR BOUND FAIL $text"
  exit 1
}

foreach path [list $database $sdc_file] {
  if {![file readable $path]} {
    fail "missing input $path"
  }
}
if {$spef_file ne "" && ![file readable $spef_file]} {
  fail "missing input $spef_file"
}

# =============================================================================
# Database, constraints and parasitics
# =============================================================================

read_corners
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
# The extraction reaches the timer only through a SPEF that is read back.
if {$spef_file eq ""} {
  extract_parasitics -ext_model_file $extraction_rules
  set spef_file [file join [env_value CLEAR_WORK .] clear_bound.spef]
  write_spef $spef_file
  set wires "extracted"
} else {
  set wires "SPEF $spef_file"
}
read_spef $spef_file

set core_clock [get_clocks core_clk]
if {[llength $core_clock] != 1} {
  fail "no clock core_clk in $sdc_file"
}
set period [get_property $core_clock period]
if {$bound eq ""} {
  set bound $period
}

# One cell each: the toggle and the first stage of its synchronizer.
proc one_cell {pattern} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] != 1} {
    fail "[llength $cells] cells match $pattern, expected 1"
  }
  return [lindex $cells 0]
}
set launch  [one_cell $launch_pattern]
set capture [one_cell $capture_pattern]
proc clock_pin {cell} {
  set pins [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock"]
  if {[llength $pins] != 1} {
    set pins [get_pins -quiet [get_full_name $cell]/CLK]
  }
  if {[llength $pins] != 1} {
    fail "no single clock pin on [get_full_name $cell]"
  }
  return [lindex $pins 0]
}
set launch_clk  [clock_pin $launch]
set capture_clk [clock_pin $capture]
set capture_d   [get_pins -quiet [get_full_name $capture]/D]
if {[llength $capture_d] != 1} {
  fail "no data pin D on [get_full_name $capture]"
}

# Early and late rising arrival of a clock at a pin, in ps.
proc clock_arrival {pin clock corner which} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 6 $pin
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (-?\\d+(?:\\.\\d+)?):(-?\\d+(?:\\.\\d+)?)" $text -> early late]} {
    fail "unread $clock arrival at [get_full_name $pin], $corner: $text"
  }
  return [expr {$which eq "early" ? $early : $late}]
}

# =============================================================================
# The condition at each corner
# =============================================================================

set failures 0
puts [format "%-6s %10s %10s %8s %10s %10s %10s  %s" corner cfg_arr path setup core_arr sum bound verdict]
foreach corner [dict keys $corner_libraries] {
  set cfg_arrival  [clock_arrival $launch_clk cfg_clk $corner late]
  set core_arrival [clock_arrival $capture_clk core_clk $corner early]

  # The toggle path, clock pin to data pin, and the setup time that the path's
  # check takes from the first stage.
  sta::redirect_string_begin
  report_checks -scenes $corner -path_delay max -from $launch_clk -to $capture_d \
    -format json -digits 6
  set json [sta::redirect_string_end]
  # The JSON gives times in seconds. The path is timed from the toggle's
  # clock pin, the last point of the source clock path.
  set head [string first {"source_path"} $json]
  if {![regexp {"endpoint": "([^"]*)"} $json -> endpoint] || $endpoint ne [get_full_name $capture_d]} {
    fail "no toggle path to [get_full_name $capture_d] at $corner: [string range $json 0 400]"
  }
  set clock_points [regexp -all -inline {"arrival": (-?[0-9.e+-]+)} [string range $json 0 $head]]
  if {$head < 0 || [llength $clock_points] == 0} {
    fail "unread clock pin of the toggle path at $corner"
  }
  set start_arrival [lindex $clock_points end]
  foreach {key name} {data_arrival_time d_arrival margin setup} {
    if {![regexp "\"$key\": (-?\[0-9.e+-\]+)" $json -> value]} {
      fail "unread $key of the toggle path at $corner"
    }
    set $name $value
  }
  set path  [expr {($d_arrival - $start_arrival) * 1e12}]
  set setup [expr {$setup * 1e12}]
  set sum  [expr {$cfg_arrival + $path + $setup - $core_arrival}]
  set verdict [expr {$sum < $bound ? "PASS" : "FAIL"}]
  if {$verdict ne "PASS"} {
    incr failures
  }
  puts [format "%-6s %10.1f %10.1f %8.1f %10.1f %10.1f %10.1f  %s" \
    $corner $cfg_arrival $path $setup $core_arrival $sum $bound $verdict]
}

puts "source: $database ($wires, $sdc_file)"
if {$failures} {
  fail "$failures corners at or above $bound ps"
}
puts "CLEAR BOUND PASS"
