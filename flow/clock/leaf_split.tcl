# SLOW LEAVES
# A leaf whose wire slows the edge at its far flops beyond leaf_slew_limit (ps, at the slow
# corner) gets a second buffer of the same cell, driven from the same net as the first, for the
# half of its flops farther from the first, so both halves keep the same path from the root.
# Run c9_eco: clknet_leaf_85_core_clk_regs, one BUFx16f for 30 flops with 16 fF of wire, 65.2 ps
# at the far flops at TT against 60. The caller sets leaf_slew_limit and leaf_prefix and has
# the parasitics loaded.
set split_block [ord::get_db_block]
set split_index 0
foreach net [$split_block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver NULL
  set sinks {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { set driver $pin; continue }
    set master [[$pin getInst] getMaster]
    # A net that feeds a clock gate is trunk, not a leaf
    if {[string match ICG* [$master getName]]} { set driver NULL; break }
    if {[$master isSequential] || [$master isBlock]} { lappend sinks $pin }
  }
  if {$driver eq "NULL" || [llength $sinks] < 4} continue
  set driver_inst [$driver getInst]
  if {![string match BUF* [[$driver_inst getMaster] getName]]} continue
  set worst 0.0
  foreach pin $sinks {
    set worst [expr {max($worst, [get_property [get_pins [$pin getName]] slew_max])}]
  }
  if {$worst <= $::leaf_slew_limit} continue
  set input NULL
  foreach pin [$driver_inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { set input [$pin getNet] }
  }
  if {$input eq "NULL"} { error "leaf_split: leaf buffer [$driver_inst getName] has no input net" }
  lassign [$driver getAvgXY] found driver_x driver_y
  set by_distance {}
  foreach pin $sinks {
    lassign [$pin getAvgXY] found x y
    lappend by_distance [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $pin]
  }
  set far [lrange [lsort -integer -index 0 $by_distance] [expr {[llength $sinks] / 2}] end]
  # insert_buffer puts the second buffer between the leaf and its far half, and its input then
  # moves to the leaf buffer's own input net
  set sum_x 0
  set sum_y 0
  set far_pins {}
  foreach entry $far {
    lassign $entry distance x y pin
    lappend far_pins [get_pins [$pin getName]]
    incr sum_x $x
    incr sum_y $y
  }
  set buffer_name ${::leaf_prefix}_split_$split_index
  insert_buffer -buffer_cell [[$driver_inst getMaster] getName] -net [get_nets [$net getName]] \
    -load_pins $far_pins -buffer_name $buffer_name -net_name ${::leaf_prefix}_split_net_$split_index \
    -location [list [expr {$sum_x / [llength $far] / double([$split_block getDbUnitsPerMicron])}] \
                    [expr {$sum_y / [llength $far] / double([$split_block getDbUnitsPerMicron])}]]
  # The new buffer drives the far half, whatever name insert_buffer gave it
  set buffer NULL
  foreach pin [[[lindex $far 0 3] getNet] getITerms] {
    if {[$pin isOutputSignal]} { set buffer [$pin getInst] }
  }
  if {$buffer eq [$driver getInst]} { set buffer NULL }
  if {$buffer eq "NULL"} { error "leaf_split: no buffer $buffer_name" }
  [[lindex $far 0 3] getNet] setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if {![$pin isInputSignal]} continue
    $pin disconnect
    $pin connect $input
  }
  puts [format "leaf_split: %s reads %.1f ps at its far flops; %d of its %d flops move to a second buffer" \
    [$net getName] $worst [llength $far] [llength $sinks]]
  incr split_index
}
puts "leaf_split: $split_index leaves split"
