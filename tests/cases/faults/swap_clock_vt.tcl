# -----------------------------------------------------------------------------
# swap_clock_vt.tcl   Clock cells of a routed database in another Vt
# -----------------------------------------------------------------------------

# Only the threshold flavour changes: the twins share their footprint and pin
# shapes, so the routed wires still reach every pin and extraction runs.
read_db $::env(DAMAGE_DB)
set block [ord::get_db_block]
set flavor $::env(DAMAGE_VT)

foreach name $::env(DAMAGE_INSTS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "no instance $name"
    exit 1
  }
  set old [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(R|L|SL)$} $old "_ASAP7_75t_$flavor" new]} {
    puts "$name: $old has no threshold flavour"
    exit 1
  }
  set master [[ord::get_db] findMaster $new]
  if {$master eq "NULL"} {
    puts "$name: no master $new"
    exit 1
  }

  # The offset buffers are kept from repair, and a kept instance refuses a
  # new master, so the mark is cleared first.
  $inst setDoNotTouch false
  $inst swapMaster $master
  puts "$name: $old replaced by $new"
}

write_db $::env(DAMAGE_OUT)
