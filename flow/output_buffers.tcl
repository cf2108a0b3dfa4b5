# -----------------------------------------------------------------------------
# output_buffers.tcl   A buffer at each output port that shares its net
# -----------------------------------------------------------------------------

# The scan chains end where placement leaves them, so the last flop of a chain
# can drive its scan output and functional logic on one net, with no repair
# buffer between. An output port whose driver is not a buffer or an inverter
# gets a buffer of its own beside the pin, so that the port never meets logic.
set block   [ord::get_db_block]
set dbu     [$block getDefUnits]
set core    [$block getCoreArea]
set master  [[ord::get_db] findMaster $port_buffer_cell]
set buffers 0

global_route -start_incremental
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set logic_net [$bterm getNet]
  set driver [$logic_net getFirstOutput]
  if {$driver eq "NULL" || [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$logic_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }

  incr buffers
  set buffer [odb::dbInst_create $block $master port_out_buf_$buffers]
  set port_net [odb::dbNet_create $block port_out_net_$buffers]
  [$buffer findITerm A] connect $logic_net
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm Y] connect $port_net

  set box [[lindex [$bterm getBPins] 0] getBBox]
  set inset [expr {round($port_buffer_inset * $dbu)}]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  puts "Output port [$bterm getName]: buffer port_out_buf_$buffers behind [[$driver getInst] getName], $loads other loads"
}
global_connect
detailed_placement
global_route -end_incremental
puts "Output port buffers inserted: $buffers"
