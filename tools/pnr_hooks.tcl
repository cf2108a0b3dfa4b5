# -----------------------------------------------------------------------------
# pnr_hooks.tcl   Steps of the place-and-route tool's own
# -----------------------------------------------------------------------------

# The flow's scripts call these procs by name (flow_hook STEP) and keep to
# OpenROAD's commands themselves.

# =============================================================================
# Clock tree
# =============================================================================

# The tree builder spends skew on timing unless -max_skew bounds it. Copies
# of the clock muxes would spread the scan_clk net over the die, where no tree
# serves it in shift.
proc hook_cts_options {} {
  return [list -max_skew $::clock_max_skew -no_gate_clones]
}

# =============================================================================
# Routed repair
# =============================================================================

# Repairs on extracted wires, routes the touched nets again and takes back a
# round that loses.
proc hook_routed_repair {} {
  repair_routed_timing \
    -extract_args [list -ext_model_file $::extraction_rules] \
    -setup_margin $::routed_setup_margin \
    -hold_margin  $::routed_hold_margin
  return done
}
