# Chains run from scan_in[i] to scan_out[i]. The flops are split by x into as many strips as
# there are chains, equal to within one flop, and each chain climbs the west half of its strip
# and comes back down the east half, so that it starts and ends near the south edge where the
# scan pins are. SDFH has only QN, so the shifted data inverts at every flop.

set block [ord::get_db_block]
set chains 8

# Flops inside a synchronizer wrapper never end a chain
set synchronizer_pattern *synchron*

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc place_at_centre {inst members} {
  set x 0
  set y 0
  foreach member $members {
    lassign [centre $member] member_x member_y
    incr x $member_x
    incr y $member_y
  }
  set count [llength $members]
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
}

proc is_buffer {inst} {
  regexp {^BUFx} [[$inst getMaster] getName]
}

# Port buffering puts a buffer behind every input; the chain and the enable start after it
proc core_side {net} {
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    return [output_net [[lindex $loads 0] getInst] Y]
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc on_register_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { return 0 }
  set driver [driver_of $net]
  expr {$driver ne "NULL" && [[$driver getInst] getName] eq "u_clock.u_divider_gate.u_icg"}
}

# FLOPS IN LOCATION ORDER
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [centre $inst] x y
    lappend flops [list $inst $x $y]
  }
}
set count [llength $flops]
if {$count < $chains} { error "stitch_scan: only $count scan flops" }
set flops [lsort -integer -index 1 $flops]

set base [expr {$count / $chains}]
set extra [expr {$count % $chains}]
set start 0
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set strip [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length
  set half [expr {($length + 1) / 2}]
  set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  set order {}
  foreach entry [concat $up $down] { lappend order [lindex $entry 0] }

  # Registers on reg_clk lead their chain. The register clock reaches them after core_clk reaches
  # its registers, so a chain that crossed from core_clk to reg_clk would begin with a hold miss.
  set register_clock_flops {}
  set core_clock_flops {}
  foreach flop $order {
    if {[on_register_clock $flop]} {
      lappend register_clock_flops $flop
    } else {
      lappend core_clock_flops $flop
    }
  }
  set order [concat $register_clock_flops $core_clock_flops]

  set last [lindex $order end]
  if {[string match $synchronizer_pattern [$last getName]]} {
    set position [expr {[llength $order] - 2}]
    while {$position >= 0 && [string match $synchronizer_pattern [[lindex $order $position] getName]]} { incr position -1 }
    if {$position < 0} { error "stitch_scan: chain $chain holds only synchronizer flops" }
    set order [concat [lreplace $order $position $position] [list [lindex $order $position]]]
  }
  lappend orders $order
}

# CHAINS
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "stitch_scan: no port scan_in\[$chain\] or scan_out\[$chain\]" }

  set source [$scan_in getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $source
  }
  set source [core_side $source]

  foreach flop $order {
    [$flop findITerm SI] connect $source
    set source [output_net $flop QN]
  }

  # The RTL ties scan_out low. Move the tie's load, the port itself or the output buffer
  # in front of it, onto the last flop.
  set load $scan_out
  set net [$scan_out getNet]
  if {$net eq "NULL"} { error "stitch_scan: scan_out\[$chain\] has no net" }
  set driver [driver_of $net]
  if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set load [[$driver getInst] findITerm A]
    set net [$load getNet]
    set driver [driver_of $net]
  }
  if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    error "stitch_scan: scan_out\[$chain\] is not driven by a tie cell"
  }
  $load disconnect
  $load connect $source
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
  puts "stitch_scan: chain $chain has [llength $order] flops"
}

# SCAN ENABLE
# The enable reaches the flops through two levels of buffers among their loads: a leaf for every
# 32 flops along a chain and a branch for every 16 leaves. With all 16,000 flops on one net, the
# resizer estimated that net's wire again after every change to a flop and stalled.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "stitch_scan: no net scan_en" }
set scan_enable [core_side $scan_enable]
set buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set leaf_size 32
set branch_size 16

set flops_in_order [concat {*}$orders]
set leaves {}
for {set first 0} {$first < [llength $flops_in_order]} {incr first $leaf_size} {
  set group [lrange $flops_in_order $first [expr {$first + $leaf_size - 1}]]
  set index [llength $leaves]
  set leaf [odb::dbInst_create $block $buffer "scan_enable_leaf_$index"]
  set net [odb::dbNet_create $block "scan_enable_leaf_net_$index"]
  [$leaf findITerm Y] connect $net
  foreach flop $group { [$flop findITerm SE] connect $net }
  place_at_centre $leaf $group
  lappend leaves $leaf
}
for {set first 0} {$first < [llength $leaves]} {incr first $branch_size} {
  set group [lrange $leaves $first [expr {$first + $branch_size - 1}]]
  set index [expr {$first / $branch_size}]
  set branch [odb::dbInst_create $block $buffer "scan_enable_branch_$index"]
  set net [odb::dbNet_create $block "scan_enable_branch_net_$index"]
  [$branch findITerm Y] connect $net
  [$branch findITerm A] connect $scan_enable
  foreach leaf $group { [$leaf findITerm A] connect $net }
  place_at_centre $branch $group
}
puts "stitch_scan: scan_en drives [expr {([llength $leaves] + $branch_size - 1) / $branch_size}] branch and [llength $leaves] leaf buffers"
