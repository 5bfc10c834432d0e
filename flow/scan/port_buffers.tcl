# SCAN PORT BUFFERS
# The scan ports appear after the flow has buffered its ports, so run c8 ended with 7 scan ports
# wired straight to the logic. Each scan port, and test_mode, that does not drive or receive
# exactly one buffer gets one here. A dont_touch mark on these buffers stopped repair_design (RSZ-3006 on a scan
# output net), so they carry none.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster $::env(KUDUS_PORT_BUFFER)]
if {$port_buffer eq "NULL"} { error "port_buffers: no cell $::env(KUDUS_PORT_BUFFER)" }

proc single_buffer {net} {
  set pins [$net getITerms]
  if {[llength $pins] != 1} { return 0 }
  return [string match BUF* [[[[lindex $pins 0] getInst] getMaster] getName]]
}

set core [$block getCoreArea]
set added 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {![string match scan_* $name] && $name ne "test_mode"} continue
  set net [$port getNet]
  if {[single_buffer $net]} continue

  set stem [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$stem]
  set inner [odb::dbNet_create $block ${stem}_core]
  foreach pin [$net getITerms] {
    $pin disconnect
    $pin connect $inner
  }
  if {[$port getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }

  # Beside the pin, inside the core; legalised below
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr added
}
puts "port_buffers: $added scan ports buffered"
