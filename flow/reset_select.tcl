# -----------------------------------------------------------------------------
# reset_select.tcl   Reset bypass selects without a consensus term
# -----------------------------------------------------------------------------

# Synthesis may build a reset synchronizer's scan bypass select as
# (x | a) & (!x | b) & (a | b). The third term is redundant, but with it the
# timer cannot cut the raw reset off at the select when scan_mode is held 0,
# and the crossing check then sees the raw reset reach the core's flops. Each
# such OA222 becomes the OA22 of its first two terms, in the same place.
proc input_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc inverted {first second} {
  foreach {output input} [list $first $second $second $first] {
    set driver [$output getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set cell [$driver getInst]
    if {[string match INV* [[$cell getMaster] getName]] && [input_net $cell A] eq $input} {
      return 1
    }
  }
  return 0
}

set db      [ord::get_db]
set block   [ord::get_db_block]
set selects 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match u_*reset_sync.* [$inst getName]]
      || ![regexp {^OA222(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> drive flavor]} {
    continue
  }
  foreach pin {A1 A2 B1 B2 C1 C2 Y} {
    set net($pin) [input_net $inst $pin]
  }
  set consensus [lsort [list $net(C1) $net(C2)]]
  if {$consensus ne [lsort [list $net(A2) $net(B2)]] || ![inverted $net(A1) $net(B1)]} {
    continue
  }

  set name     [$inst getName]
  set location [$inst getLocation]
  set orient   [$inst getOrient]
  odb::dbInst_destroy $inst
  set select [odb::dbInst_create $block [$db findMaster OA22${drive}_$flavor] $name]
  foreach pin {A1 A2 B1 B2 Y} {
    [$select findITerm $pin] connect $net($pin)
  }
  $select setOrient $orient
  $select setLocation {*}$location
  $select setPlacementStatus PLACED
  incr selects
  puts "Reset select $name: $master replaced by OA22${drive}_$flavor"
}
puts "Reset selects rebuilt: $selects"
