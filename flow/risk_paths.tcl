# -----------------------------------------------------------------------------
# risk_paths.tcl   Placed setup of the plan's risk paths and front stages
# -----------------------------------------------------------------------------

# Reads the placed database at SS with ideal clocks, as the placement stage
# judges it, and reports the worst setup path of each group. A group that
# matches no path is an error.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

set result_dir $::env(RESULT_DIR)

foreach liberty $liberty_files {
  read_liberty $liberty
}
read_db $result_dir/placed.odb
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
source $wire_rc_script
estimate_parasitics -placement

set parser u_front_end.u_parser
set fwd    u_back_end.u_overlap_fwd.g_result*.slot_byte*
set macro  u_back_end.u_history.g_bank*.u_bank.u_macro

# Name, then the arguments of report_checks that pick the group's paths.
set groups [list \
  "PRE1 (into the pre1 registers)"      [list -to [get_cells $parser.pre1_*]] \
  "PRE2 (into the pre2 registers)"      [list -to [get_cells $parser.pre2_*]] \
  "Boundary loop (token start)"         [list -from [get_cells $parser.token_start*] -to [get_cells $parser.token_start*]] \
  "Bank address to macro"               [list -to [get_pins $macro/raddr_in*]] \
  "Read data to centre"                 [list -through [get_pins $macro/rdata_out*]] \
  "FWD loop, result to next result"     [list -from [get_cells $fwd] -to [get_cells $fwd]] \
]

set failed 0
foreach {name selection} $groups {
  set paths [find_timing_paths -path_delay max {*}$selection -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "RISK PATH FAIL no path for $name"
    set failed 1
    continue
  }
  set path [lindex $paths 0]
  puts [format "RISK %-34s slack %8.1f ps  %s -> %s" $name \
    [expr {[get_property $path slack]}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  report_checks -path_delay max {*}$selection -format end
}
if {$failed} {
  exit 1
}
