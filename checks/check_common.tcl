# -----------------------------------------------------------------------------
# check_common.tcl   Settings and helpers shared by the timing-session checks
# -----------------------------------------------------------------------------

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl

# An environment variable's value, or the default when it is unset or empty.
proc env_value {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
