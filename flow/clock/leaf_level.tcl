# Every register gets its leaf driver before the tree is built: a clock gate copy for gated
# registers, a buffer for the others and for each macro clock pin. The tree builder then sees only
# leaf driver inputs and builds one level above them, so that every register lies the same number
# of cells below the root. The leaf nets are left out of the build.
set leaf_block [ord::get_db_block]
set leaf_unit [$leaf_block getDbUnitsPerMicron]
set ::leaf_size $::env(KUDUS_LEAF_SIZE)
set ::leaf_span [expr {int($::env(KUDUS_LEAF_SPAN) * $leaf_unit)}]
set ::leaf_least 8
set ::leaf_buffer [[ord::get_db] findMaster $::env(KUDUS_LEAF_BUFFER)]
set leaf_gate [[ord::get_db] findMaster $::env(KUDUS_LEAF_GATE)]
set macro_buffer [[ord::get_db] findMaster $::env(KUDUS_MACRO_CLOCK_CELL)]
foreach {name master} [list $::env(KUDUS_LEAF_BUFFER) $::leaf_buffer $::env(KUDUS_LEAF_GATE) $leaf_gate \
    $::env(KUDUS_MACRO_CLOCK_CELL) $macro_buffer] {
  if {$master eq "NULL"} { error "leaf_level: no cell $name" }
}
set divider_name u_clock.u_divider_gate.u_icg
set ::kudus_leaf_nets {}

proc leaf_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc leaf_span_of {sinks} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [leaf_center $sink] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
               [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Cut along the wider side into ceil(n / size) nearly equal parts, more where the span demands
proc leaf_cut {sinks size span} {
  lassign [leaf_span_of $sinks] width height
  set count [llength $sinks]
  if {$count <= $size && max($width, $height) <= $span} { return [list $sinks] }
  set parts [expr {max(2, ($count + $size - 1) / $size)}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach sink $sinks { lappend keyed [list [lindex [leaf_center $sink] $axis] $sink] }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] { lappend sorted [lindex $pair 1] }
  set first [expr {($count * ($parts / 2)) / $parts}]
  return [concat [leaf_cut [lrange $sorted 0 [expr {$first - 1}]] $size $span] \
                 [leaf_cut [lrange $sorted $first end] $size $span]]
}

# Parts under leaf_least registers join their nearest neighbour when the result stays within
# a third more span, because a leaf of one or two registers is too fast for any drive strength
proc leaf_parts {sinks size span} {
  set parts [leaf_cut $sinks $size $span]
  set merged 1
  while {$merged} {
    set merged 0
    for {set index 0} {$index < [llength $parts]} {incr index} {
      set part [lindex $parts $index]
      if {[llength $part] >= $::leaf_least} continue
      lassign [leaf_centroid $part] x y
      set nearest -1
      set nearest_distance 0
      for {set other 0} {$other < [llength $parts]} {incr other} {
        if {$other == $index} continue
        set joined [concat $part [lindex $parts $other]]
        if {[llength $joined] > $size} continue
        lassign [leaf_span_of $joined] width height
        if {max($width, $height) > $span * 4 / 3} continue
        lassign [leaf_centroid [lindex $parts $other]] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$nearest < 0 || $distance < $nearest_distance} {
          set nearest $other
          set nearest_distance $distance
        }
      }
      if {$nearest < 0} continue
      set joined [concat $part [lindex $parts $nearest]]
      set parts [lreplace $parts $nearest $nearest $joined]
      set parts [lreplace $parts $index $index]
      set merged 1
      break
    }
  }
  return $parts
}

proc leaf_centroid {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign [leaf_center $sink] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

proc leaf_register_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    if {[$master isSequential]} { lappend sinks $iterm }
  }
  return $sinks
}

# One buffer for each part, driven from the net that fed the registers
proc leaf_buffers_for {net prefix} {
  set block [ord::get_db_block]
  set count 0
  foreach part [leaf_parts [leaf_register_sinks $net] $::leaf_size $::leaf_span] {
    set index [llength $::kudus_leaf_nets]
    set buffer [odb::dbInst_create $block $::leaf_buffer "${prefix}_$index"]
    set leaf_net [odb::dbNet_create $block "${prefix}_${index}_net"]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf_net
    foreach sink $part {
      $sink disconnect
      $sink connect $leaf_net
    }
    $buffer setLocation {*}[leaf_centroid $part]
    $buffer setPlacementStatus PLACED
    lappend ::kudus_leaf_nets $leaf_net
    incr count
  }
  return $count
}

# GATED REGISTERS
set gates 0
set gate_copies 0
foreach gate [$leaf_block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  if {[$gate getName] eq $divider_name} continue
  $gate swapMaster $leaf_gate
  incr gates
  set output_net [[$gate findITerm GCLK] getNet]
  set parts [leaf_parts [leaf_register_sinks $output_net] $::leaf_size $::leaf_span]
  $gate setLocation {*}[leaf_centroid [lindex $parts 0]]
  lappend ::kudus_leaf_nets $output_net
  for {set index 1} {$index < [llength $parts]} {incr index} {
    set copy [odb::dbInst_create $leaf_block $leaf_gate "[$gate getName]_split$index"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $leaf_block "[$output_net getName]_split$index"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach sink [lindex $parts $index] {
      $sink disconnect
      $sink connect $copy_net
    }
    $copy setLocation {*}[leaf_centroid [lindex $parts $index]]
    $copy setPlacementStatus PLACED
    lappend ::kudus_leaf_nets $copy_net
    incr gate_copies
  }
}
puts "leaf_level: $gates clock gates as leaf drivers, $gate_copies copies added"

# FREE REGISTERS
set root_net [[$leaf_block findBTerm core_clk] getNet]
puts "leaf_level: [leaf_buffers_for $root_net clkleaf] leaf buffers for the free registers"

# REGISTER CLOCK
# The divider gate keeps its single output, since reg_clk is defined on it
set divider [$leaf_block findInst $divider_name]
if {$divider eq "NULL"} { error "leaf_level: no divider gate $divider_name" }
set divider_net [[$divider findITerm GCLK] getNet]
puts "leaf_level: [leaf_buffers_for $divider_net clkleaf_reg] leaf buffers for the register clock"

# MACROS
set macro_count 0
foreach inst [$leaf_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match *clk [[$iterm getMTerm] getName]]} continue
    set feed [$iterm getNet]
    if {$feed eq "NULL"} { error "leaf_level: macro pin [$iterm getName] has no clock" }
    set buffer [odb::dbInst_create $leaf_block $macro_buffer "clkbuf_macro_$macro_count"]
    set macro_net [odb::dbNet_create $leaf_block "clknet_macro_$macro_count"]
    $macro_net setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $macro_net
    $iterm connect $macro_net
    lassign [leaf_center $iterm] pin_x pin_y
    set macro_box [$inst getBBox]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
      $buffer setLocation [expr {[$macro_box xMin] - 4000}] $pin_y
    } else {
      $buffer setLocation [expr {[$macro_box xMax] + 1000}] $pin_y
    }
    $buffer setPlacementStatus PLACED
    lappend ::kudus_leaf_nets $macro_net
    puts "leaf_level: [$iterm getName] fed from [$feed getName]"
    incr macro_count
  }
}
puts "leaf_level: $macro_count macro clock buffers"

set leaf_names [lmap net $::kudus_leaf_nets { $net getName }]
set_cts_config -skip_nets [join $leaf_names " "]
puts "leaf_level: [llength $leaf_names] leaf nets left out of the tree build"
