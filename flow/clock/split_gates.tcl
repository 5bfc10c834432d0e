# A clock gate with a few hundred registers needs three buffer levels below it, which put its
# registers 100 ps behind the free ones (run c7). Each large gate is cloned so that every copy
# clocks one placement cluster of at most split_limit registers, with the same enable and test
# enable. The divider gate keeps its single output, since reg_clk is defined on that pin.
set split_block [ord::get_db_block]
set split_limit $::env(KUDUS_SPLIT_LIMIT)
set split_keep {u_clock.u_divider_gate.u_icg}

proc split_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Halve along the wider side until every part fits
proc split_parts {sinks limit} {
  if {[llength $sinks] <= $limit} { return [list $sinks] }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [split_center $sink] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach sink $sinks { lappend keyed [list [lindex [split_center $sink] $axis] $sink] }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] { lappend sorted [lindex $pair 1] }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_parts [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_parts [lrange $sorted $half end] $limit]]
}

set split_gates 0
set split_copies 0
foreach gate [$split_block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  if {[lsearch -exact $split_keep [$gate getName]] >= 0} continue
  set output_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  if {[llength $sinks] <= $split_limit} continue

  set parts [split_parts $sinks $split_limit]
  incr split_gates
  set sum_x 0
  set sum_y 0
  foreach sink [lindex $parts 0] {
    lassign [split_center $sink] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength [lindex $parts 0]]
  $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  # The first part stays on the original gate
  for {set index 1} {$index < [llength $parts]} {incr index} {
    set copy_name "[$gate getName]_split$index"
    set copy [odb::dbInst_create $split_block [$gate getMaster] $copy_name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $split_block "[$output_net getName]_split$index"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    set sum_x 0
    set sum_y 0
    foreach sink [lindex $parts $index] {
      lassign [split_center $sink] x y
      incr sum_x $x
      incr sum_y $y
      $sink disconnect
      $sink connect $copy_net
    }
    set count [llength [lindex $parts $index]]
    $copy setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $copy setPlacementStatus PLACED
    incr split_copies
  }
}
puts "split_gates: $split_gates gates over $split_limit registers, $split_copies copies added"
