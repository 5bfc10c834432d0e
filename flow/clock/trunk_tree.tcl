# The trunk above the leaf drivers is a binary tree of equal depth. The leaf driver inputs are cut
# in halves along the wider side, depth times, and every part gets a cluster buffer at its
# centroid. Each pair of parts is joined by a buffer at the midpoint of the pair, so that both
# branches of every buffer have the same wire and the same number of cells below them.
set trunk_block [ord::get_db_block]
set ::trunk_cluster_master [[ord::get_db] findMaster $::env(KUDUS_TRUNK_CLUSTER)]
set ::trunk_branch_master [[ord::get_db] findMaster $::env(KUDUS_TRUNK_BRANCH)]
if {$::trunk_cluster_master eq "NULL" || $::trunk_branch_master eq "NULL"} { error "trunk_tree: no cell $::env(KUDUS_TRUNK_CLUSTER) or $::env(KUDUS_TRUNK_BRANCH)" }
set ::trunk_nets {}
# Without KUDUS_TRUNK_SPAN a cluster takes its whole part, however wide
set ::trunk_span 1000000000
if {[info exists ::env(KUDUS_TRUNK_SPAN)]} {
  set ::trunk_span [expr {int($::env(KUDUS_TRUNK_SPAN) * [$trunk_block getDbUnitsPerMicron])}]
}

proc trunk_position {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

proc trunk_buffer {master name pins x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::trunk_nets $net
  return [$buffer findITerm A]
}

proc trunk_centroid {pins} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [trunk_position $pin] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# Cut along the wider side until every part lies within span
proc trunk_parts {pins span} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [trunk_position $pin] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] < 2 || max($width, $height) <= $span} { return [list $pins] }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach pin $pins { lappend keyed [list [lindex [trunk_position $pin] $axis] $pin] }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] { lappend sorted [lindex $pair 1] }
  set half [expr {[llength $sorted] / 2}]
  return [concat [trunk_parts [lrange $sorted 0 [expr {$half - 1}]] $span] \
                 [trunk_parts [lrange $sorted $half end] $span]]
}

# Returns the input pins of the subtree's top buffers. At the bottom a part wider than the span
# gets several cluster buffers under the same branch buffer, which keeps every path's depth.
proc trunk_build {pins depth prefix} {
  if {$depth == 0} {
    set tops {}
    set index 0
    foreach part [trunk_parts $pins $::trunk_span] {
      lappend tops [trunk_buffer $::trunk_cluster_master "${prefix}_c$index" $part {*}[trunk_centroid $part]]
      incr index
    }
    return $tops
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [trunk_position $pin] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed {}
  foreach pin $pins { lappend keyed [list [lindex [trunk_position $pin] $axis] $pin] }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] { lappend sorted [lindex $pair 1] }
  set half [expr {[llength $sorted] / 2}]
  set low [trunk_build [lrange $sorted 0 [expr {$half - 1}]] [expr {$depth - 1}] "${prefix}_0"]
  set high [trunk_build [lrange $sorted $half end] [expr {$depth - 1}] "${prefix}_1"]
  lassign [trunk_centroid $low] low_x low_y
  lassign [trunk_centroid $high] high_x high_y
  return [list [trunk_buffer $::trunk_branch_master $prefix [concat $low $high] \
    [expr {($low_x + $high_x) / 2}] [expr {($low_y + $high_y) / 2}]]]
}

# Leaf driver inputs on a net, macros' own buffers included
proc trunk_sinks {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend pins $iterm }
  }
  return $pins
}

# CORE CLOCK
set divider [$trunk_block findInst u_clock.u_divider_gate.u_icg]
set root_net [[$trunk_block findBTerm core_clk] getNet]
set divider_clock [$divider findITerm CLK]
set core_sinks [lsearch -all -inline -not -exact [trunk_sinks $root_net] $divider_clock]
set core_top [lindex [trunk_build $core_sinks $::env(KUDUS_TRUNK_DEPTH) clkbuf_trunk] 0]
$core_top connect $root_net

# REGISTER CLOCK
# The divider gate drives a whole subtree, so it takes a strong gate
$divider swapMaster [[ord::get_db] findMaster $::env(KUDUS_DIVIDER_GATE)]
set divider_net [[$divider findITerm GCLK] getNet]
set register_top [lindex [trunk_build [trunk_sinks $divider_net] $::env(KUDUS_TRUNK_REGISTER_DEPTH) clkbuf_trunk_reg] 0]
$register_top connect $divider_net

# The divider gate hangs from the core trunk at the level set by KUDUS_TRUNK_DIVIDER_LEVEL, on the
# branch nearest its registers
set level $::env(KUDUS_TRUNK_DIVIDER_LEVEL)
set attach $root_net
set prefix clkbuf_trunk
lassign [[$register_top getInst] getLocation] reg_x reg_y
for {set step 0} {$step < $level} {incr step} {
  set best ""
  set best_distance 0
  foreach side {0 1} {
    set candidate [$trunk_block findInst "${prefix}_$side"]
    if {$candidate eq "NULL"} continue
    lassign [$candidate getLocation] x y
    set distance [expr {abs($x - $reg_x) + abs($y - $reg_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best "${prefix}_$side"
      set best_distance $distance
    }
  }
  if {$best eq ""} break
  set prefix $best
}
if {$level > 0} { set attach [[[$trunk_block findInst $prefix] findITerm A] getNet] }
$divider_clock disconnect
$divider_clock connect $attach
puts "trunk_tree: [llength $core_sinks] core leaf drivers under a trunk of depth $::env(KUDUS_TRUNK_DEPTH), \
[llength $::trunk_nets] trunk buffers in all, divider gate on [$attach getName]"
set skipped [concat [lmap net $::kudus_leaf_nets { $net getName }] [lmap net $::trunk_nets { $net getName }] \
  [list [$divider_net getName]]]
# The port's net is left out too: the trunk's top buffer is the first cell behind the port, and the
# builder's two root buffers above it added 14 ps of insertion (trials t14 and t15)
lappend skipped [$root_net getName]
set_cts_config -skip_nets [join $skipped " "]
