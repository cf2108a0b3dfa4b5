# -----------------------------------------------------------------------------
# rename_inst.tcl   Instances of a routed database under other names
# -----------------------------------------------------------------------------

# Stands for a layout that lacks the named cells: each keeps its master, place
# and wires, so every other check still reads the database.
read_db $::env(DAMAGE_DB)
set block [ord::get_db_block]

set index 0
foreach name $::env(DAMAGE_INSTS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "no instance $name"
    exit 1
  }
  $inst rename damaged_inst_$index
  puts "$name renamed damaged_inst_$index"
  incr index
}

write_db $::env(DAMAGE_OUT)
