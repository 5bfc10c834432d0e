# Each chain keeps its flops, its first and its last flop, and its order of clock leaves, but the
# flops of one clock leaf now follow one another. A chain laid out by placement alone crosses
# between leaves at almost every flop, and each crossing against the skew is a hold miss
# (run c11: 3,201 of 3,913 endpoints of the pin hold repair were SI pins).

set block [ord::get_db_block]
set chains 8

proc scan_passes {inst} {
  regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# The SI pins reached from a net through buffers
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
        lappend found $inst
      } elseif {$pin eq "A" && [scan_passes $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      }
    }
  }
  return $found
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_hops {order} {
  set length 0
  set previous {}
  foreach flop $order {
    set centre [scan_centre $flop]
    if {[llength $previous]} {
      incr length [expr {abs([lindex $centre 0] - [lindex $previous 0]) + abs([lindex $centre 1] - [lindex $previous 1])}]
    }
    set previous $centre
  }
  return $length
}

proc scan_crossings {order} {
  set count 0
  set previous ""
  foreach flop $order {
    set leaf [[$flop findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} { incr count }
    set previous $leaf
  }
  return $count
}

set crossings_before 0
set crossings_after 0
set length_before 0
set length_after 0
set moved 0
set removed 0
set units [$block getDbUnitsPerMicron]

for {set chain 0} {$chain < $chains} {incr chain} {

  # TRACE
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "reorder_scan: scan_in\[$chain\] is missing or open" }
  set net [$port getNet]
  set order {}
  set seen [dict create]
  while {1} {
    set next [scan_loads $net]
    if {[llength $next] == 0} break
    if {[llength $next] != 1} { error "reorder_scan: chain $chain forks at net [$net getName]" }
    set flop [lindex $next 0]
    if {[dict exists $seen [$flop getName]]} { error "reorder_scan: chain $chain loops at [$flop getName]" }
    dict set seen [$flop getName] 1
    lappend order $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} { error "reorder_scan: chain $chain ends on [$flop getName], whose QN is open" }
  }
  if {[llength $order] < 3} { error "reorder_scan: chain $chain has [llength $order] flops" }
  set source [[[lindex $order 0] findITerm SI] getNet]

  # GROUP BY LEAF
  # A leaf that spans the way up and the way down of its strip forms one group on each way.
  # Groups keep the order of their mean position, so that the chain still runs up and down.
  set last [lindex $order end]
  set middle [lrange $order 0 end-1]
  set half [expr {[llength $middle] / 2}]
  set groups [dict create]
  set index 0
  foreach flop $middle {
    set key [list [[[$flop findITerm CLK] getNet] getName] [expr {$index >= $half}]]
    dict lappend groups $key [list $flop $index]
    incr index
  }
  set ranked {}
  dict for {key members} $groups {
    set sum 0
    foreach member $members { incr sum [lindex $member 1] }
    lappend ranked [list [expr {double($sum) / [llength $members]}] [lmap member $members {lindex $member 0}]]
  }
  set reordered {}
  foreach group [lsort -real -index 0 $ranked] { lappend reordered {*}[lindex $group 1] }
  lappend reordered $last

  incr crossings_before [scan_crossings $order]
  incr crossings_after [scan_crossings $reordered]
  incr length_before [scan_hops $order]
  incr length_after [scan_hops $reordered]

  # RESTITCH
  set old_nets {}
  foreach flop $reordered {
    set pin [$flop findITerm SI]
    set current [$pin getNet]
    if {$current ne $source} {
      if {$current ne "NULL"} {
        $pin disconnect
        lappend old_nets $current
      }
      $pin connect $source
      incr moved
    }
    set source [[$flop findITerm QN] getNet]
  }

  # Buffers that fed only SI pins may be left without loads
  while {[llength $old_nets]} {
    set net [lindex $old_nets end]
    set old_nets [lrange $old_nets 0 end-1]
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} continue
    set driver [scan_driver $net]
    if {$driver eq "NULL" || ![scan_passes [$driver getInst]]} continue
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} { lappend old_nets $input }
  }
}

puts [format "reorder_scan: leaf crossings %d -> %d, chain length %.0f -> %.0f um, %d SI pins moved, %d buffers removed" \
  $crossings_before $crossings_after [expr {double($length_before) / $units}] [expr {double($length_after) / $units}] $moved $removed]
