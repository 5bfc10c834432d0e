# Each macro clock pin gets a buffer of its own beside the macro, fed from the net that feeds
# the nearest leaf buffer of the register tree, so that it is clocked with those registers.
set attach_block [ord::get_db_block]
set attach_master [[ord::get_db] findMaster $::env(KUDUS_MACRO_CLOCK_CELL)]
if {![info exists ::kudus_macro_clocks] || [llength $::kudus_macro_clocks] == 0} {
  error "macro clocks: no pins were taken off before the tree build"
}

set leaf_buffers {}
foreach inst [$attach_block getInsts] {
  if {[string match clkbuf_leaf_*core_clk_regs [$inst getName]]} { lappend leaf_buffers $inst }
}
if {[llength $leaf_buffers] == 0} { error "macro clocks: the register tree has no leaf buffers" }

set attached 0
foreach entry $::kudus_macro_clocks {
  lassign $entry macro_name pin_name
  set macro [$attach_block findInst $macro_name]
  set pin [$macro findITerm $pin_name]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # Nearest leaf
  set nearest ""
  set nearest_distance 0
  foreach leaf $leaf_buffers {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }

  set net [odb::dbNet_create $attach_block "clknet_macro_$attached"]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $attach_block $attach_master "clkbuf_macro_$attached"]
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # Beside the pin, outside the macro; the legalizer finds the site
  set macro_box [$macro getBBox]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    $buffer setLocation [expr {[$macro_box xMin] - 4000}] $pin_y
  } else {
    $buffer setLocation [expr {[$macro_box xMax] + 1000}] $pin_y
  }
  $buffer setPlacementStatus PLACED
  incr attached
}
puts "macro clocks: $attached pins on the register tree"
