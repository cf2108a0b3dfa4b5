# -----------------------------------------------------------------------------
# views.tcl   Hand-off views of the routed block, one corner a session
# -----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

set result_dir $::env(RESULT_DIR)
set view_dir   $::env(VIEW_DIR)
set view_sdc   $::env(VIEW_SDC)
set corner     $::env(VIEW_CORNER)

# One corner a session: with several loaded, every timing view takes the slow
# corner's clock-to-output and hides hold at the level above.
foreach liberty [dict get $corner_libraries $corner] {
  read_liberty $liberty
}
read_db $result_dir/route.odb
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
set_extraction_rules_file $extraction_rules
extract_parasitics -ext_model_file $extraction_rules

file mkdir $view_dir
write_timing_model -library_name kohala_lzd_$corner $view_dir/kohala_lzd_$corner.lib

# Corner-free views come with the slow corner's session.
if {$corner eq "slow"} {
  write_spef    $view_dir/kohala_lzd.spef
  write_verilog $view_dir/kohala_lzd.v
  write_sdc     $view_dir/kohala_lzd.sdc
  write_abstract_lef -bloat_occupied_layers $view_dir/kohala_lzd.lef
}
