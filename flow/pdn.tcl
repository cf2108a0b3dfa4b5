# -----------------------------------------------------------------------------
# pdn.tcl   Power grid from M1 rails to M9 supply pins
# -----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

set result_dir $::env(RESULT_DIR)

read_db $result_dir/floorplan.odb

# =============================================================================
# Supply nets
# =============================================================================

add_global_connection -net $power_net  -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# =============================================================================
# Core grid
# =============================================================================

# M5 and M6 straps run over the macros as well, since the macros block only
# M1 to M4. Outside the macros M7 carries no strap and stays free for
# signals, so M8 joins the M5 straps where it crosses them, through small M6
# and M7 landings. Joined to M6 instead, the parallel straps would need M7
# bars across the die.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers

foreach rail $rail_straps {
  lassign $rail layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset -followpins
}
foreach strap $core_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $cut_pitch_m5_m8 -max_rows $stack_rows_m5_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# =============================================================================
# History macros
# =============================================================================

# The macro supply pins are M4 bars across the whole macro; the M5 straps
# above them take vias down to every bar they cross, and the M6 and M7 straps
# join them to the core grid's M8.
define_pdn_grid -name history_macros -macro -cells $macro_master \
  -voltage_domains CORE -halo [lrepeat 4 $macro_halo]
foreach strap $macro_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid history_macros -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset
}
add_pdn_connect -grid history_macros -layers {M4 M5}
add_pdn_connect -grid history_macros -layers {M5 M6} -cut_pitch $cut_pitch_macro
add_pdn_connect -grid history_macros -layers {M6 M7} -cut_pitch $cut_pitch_macro
add_pdn_connect -grid history_macros -layers {M7 M8} -cut_pitch $cut_pitch_macro

pdngen

# =============================================================================
# Checks
# =============================================================================

foreach {layer resistance} $top_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
check_power_grid -net $power_net
check_power_grid -net $ground_net

write_db $result_dir/pdn.odb
