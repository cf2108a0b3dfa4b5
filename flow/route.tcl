# -----------------------------------------------------------------------------
# route.tcl   Detailed routing and routed repair
# -----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

set result_dir $::env(RESULT_DIR)

open_layout $result_dir/grt.odb 1
source $flow_dir/reset_select.tcl
source $flow_dir/output_buffers.tcl
source $flow_dir/clock_drive.tcl
source $flow_dir/detail_route.tcl

# =============================================================================
# Detailed route
# =============================================================================

route_detailed

# =============================================================================
# Routed repair
# =============================================================================

# Without a tool step of its own, timing is repaired on the extracted wires
# and the touched nets are routed again.
if {[flow_hook routed_repair] ne "done"} {
  extract_parasitics -ext_model_file $extraction_rules
  global_route -start_incremental
  repair_timing -setup -setup_margin $routed_setup_margin
  repair_timing -hold  -hold_margin  $routed_hold_margin
  detailed_placement
  global_route -end_incremental
  route_detailed
}

source $flow_dir/hold_cells.tcl

# The ECO stage (eco.tcl) reads hold again on these wires in a session of its
# own, then fills the rows and writes the routed layout.
write_db $result_dir/route_base.odb
