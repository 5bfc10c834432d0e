# FAR LEAVES
# A leaf buffer that the channel rule moved to a macro channel's mouth can end far from its
# registers (run c9: clkbuf_leaf_144_core_clk_regs 63 um from its 30 flops, 85 ps of clock slew at
# TT against 60). Such a leaf gets a second buffer of the same cell among its registers. The
# caller sets leaf_prefix.
set leaf_block [ord::get_db_block]
set leaf_unit [$leaf_block getDbUnitsPerMicron]
set leaf_reach_um 20.0
set leaf_index 0
foreach net [$leaf_block getNets] {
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
  if {$driver eq "NULL" || [llength $sinks] < 2} continue
  if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set xs {}
  set ys {}
  foreach pin $sinks {
    lassign [$pin getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lassign [$driver getAvgXY] found driver_x driver_y
  if {max(abs($driver_x - $centre_x), abs($driver_y - $centre_y)) <= $leaf_reach_um * $leaf_unit} continue
  insert_buffer -buffer_cell [[[$driver getInst] getMaster] getName] -net [get_nets [$net getName]] \
    -location [list [expr {$centre_x / double($leaf_unit)}] [expr {$centre_y / double($leaf_unit)}]] \
    -buffer_name ${::leaf_prefix}_buffer_$leaf_index -net_name ${::leaf_prefix}_net_$leaf_index
  puts "leaf_buffers: [$net getName] gets a buffer among its [llength $sinks] registers"
  incr leaf_index
}
puts "leaf_buffers: $leaf_index far leaves"
