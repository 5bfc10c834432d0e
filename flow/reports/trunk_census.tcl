# INPUTS
foreach variable {KUDUS_CHECK_DB SCRIPTS_DIR} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} { error "trunk_census: $variable is not set" }
}
if {![file isfile $::env(KUDUS_CHECK_DB)]} { error "trunk_census: no file $::env(KUDUS_CHECK_DB)" }

# The libraries give the masters their sequential flag, which tells clock sinks from tree cells
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(KUDUS_CHECK_DB)

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set tech [$block getTech]
puts "trunk_census: [file normalize $::env(KUDUS_CHECK_DB)]"

# RULES
# The trunk, the pin windows and the layer limit are the manufacturability report's
# (tests/signoff/manufacturability.tcl), which derives the 0.082 um reach.
set clock_ports [expr {[info exists ::env(KUDUS_CLOCK_PORTS)] ? $::env(KUDUS_CLOCK_PORTS) : {core_clk}}]
set pin_reach 0.082 ;# um
set reach [expr {round($pin_reach * $unit)}]
set lowest_trunk_layer M5
set lowest_level [[$tech findLayer $lowest_trunk_layer] getRoutingLevel]
set own_reach [expr {round(0.3 * $unit)}] ;# a miss inside this distance of its own pin is an overrun
set grid [expr {round($unit)}] ;# bucket side of the pin searches, 1 um
set search_rings 5 ;# buckets, so a pin with no other trunk pin within 5 um reads Inf

# SHAPES
# Every metal box of a net's wire, vias expanded into their layers and area patches included:
# {layer x_min y_min x_max y_max} in DBU
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      if {$via eq "NULL"} { error "trunk_census: a via of [[$wire getNet] getName] has no definition" }
      set point [$path_shape cget -point]
      set x [$point x]
      set y [$point y]
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        lappend shapes [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
          [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
      }
    }
  }
  foreach object [list $iterator $path $path_shape] { $object -delete }
  lappend shapes {*}[wire_patches $wire]
  return $shapes
}

# The path iterator skips the rectangles that hold area patches, each stored relative to the point
# before it. Their offsets are read from the raw wire data, and their points and layers from the
# decoder, which meets them in the same order.
proc wire_patches {wire} {
  set offsets {}
  set count [$wire length]
  for {set index 0} {$index < $count} {incr index} {
    if {([$wire getOpcode $index] & 31) != 14} continue
    lappend offsets [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
  }
  if {![llength $offsets]} { return {} }
  set patches {}
  set decoded 0
  set point {0 0}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint_ext] 0 1]
    } elseif {$opcode in [list $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set point [$wire getCoord [$decoder getJunctionValue]]
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      if {[incr decoded] > [llength $offsets]} break
      set layer [$decoder getLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
      lassign $point x y
      lassign [lindex $offsets [expr {$decoded - 1}]] x_1 y_1 x_2 y_2
      lappend patches [list [$layer getName] [expr {$x + min($x_1, $x_2)}] [expr {$y + min($y_1, $y_2)}] \
        [expr {$x + max($x_1, $x_2)}] [expr {$y + max($y_1, $y_2)}]]
    }
  }
  $decoder -delete
  if {$decoded != [llength $offsets]} { error "trunk_census: the patches of [[$wire getNet] getName] do not decode" }
  return $patches
}

# CLOCK TRACE
proc is_clock_gate {master} {
  string match ICG* [$master getName]
}
proc is_leaf_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [$iterm getMTerm]
  if {[$master isBlock]} { return [string match *clk [$pin getName]] }
  expr {[$master isSequential] && ![is_clock_gate $master] && [$pin getSigType] eq "CLOCK"}
}

set trunk_nets {}
set leaf_nets {}
set visited [dict create]
set queue {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "trunk_census: no clock port $port" }
  lappend queue [$bterm getNet]
}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  set loads 0
  set leaf_loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_leaf_pin $iterm]} {
      incr leaf_loads
      continue
    }
    if {[is_clock_gate $master]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} continue
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} { lappend queue $gated }
      continue
    }
    if {[$master isBlock] || [$master isSequential]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} { incr loads }
  }
  if {$loads && $leaf_loads == $loads} {
    lappend leaf_nets $net
  } else {
    lappend trunk_nets $net
  }
}
if {![llength $leaf_nets]} { error "trunk_census: the clock trace from $clock_ports reached no register" }

set leaf_drivers [dict create]
foreach net $leaf_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { dict set leaf_drivers [[$iterm getInst] getName] 1 }
  }
}

# CELL CLASSES
# Other cells on clock nets, by the name prefix that each script gives them: scan port buffers,
# hold buffers of the pin repair and the ECO, the ECO's slew buffers, far and slow leaf buffers
# that no longer drive a leaf, and the resizer's own buffers (run c14: wire9738 after the port).
set other_prefixes {port_buffer hold_pin eco_hold_pin eco_hold_branch eco_slew leaf_far leaf_slow eco_leaf
  hold rebuffer split clone buffer wire drvr load left right fanout}
set divider_gate u_clock.u_divider_gate.u_icg

set cell_classes [dict create]
proc cell_class {inst} {
  set name [$inst getName]
  if {[dict exists $::cell_classes $name]} { return [dict get $::cell_classes $name] }
  set master [$inst getMaster]
  if {$name eq $::divider_gate} {
    set class "divider gate"
  } elseif {[$master isBlock]} {
    set class macro
  } elseif {[is_clock_gate $master]} {
    set class "clock gate"
  } elseif {[$master isSequential]} {
    set class register
  } elseif {[string match clkbuf_macro_* $name]} {
    set class "macro buffer"
  } elseif {[string match clkbal_* $name]} {
    set class "balance stage"
  } elseif {[string match skew_* $name]} {
    set class "skew stage"
  } elseif {[dict exists $::leaf_drivers $name]} {
    set class "leaf driver"
  } elseif {[string match clkbuf_* $name]} {
    set class "tree buffer"
  } else {
    set class ""
    foreach prefix $::other_prefixes {
      if {[regexp "^${prefix}(_|\[0-9\])" $name]} {
        set class "other $prefix"
        break
      }
    }
    if {$class eq ""} { error "trunk_census: no class for clock cell $name ([$master getName])" }
  }
  dict set ::cell_classes $name $class
  return $class
}

# NETS AND PINS
# Trunk pins are the instance pins, driver included. The core_clk port drives the root net and
# adds its box to that net's windows and span.
set pin_count 0
set net_class [dict create]
set net_pins [dict create]
set pair_nets [dict create]
set pair_pins [dict create]
set class_pins [dict create]
set clock_cells [dict create]
foreach net $trunk_nets {
  set driver none
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set driver port }
  }
  set loads {}
  set pins [$net getITerms]
  foreach iterm $pins {
    set inst [$iterm getInst]
    set class [cell_class $inst]
    dict incr class_pins $class
    if {$class ni {register macro}} { dict set clock_cells [$inst getName] $class }
    if {[$iterm isOutputSignal]} {
      set driver $class
    } elseif {$class ni $loads} {
      lappend loads $class
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT" && "port" ni $loads} { lappend loads port }
  }
  set pair [list $driver [join [lsort $loads] " + "]]
  dict set net_class [$net getName] $pair
  dict set net_pins [$net getName] [llength $pins]
  dict incr pair_nets $pair
  dict incr pair_pins $pair [llength $pins]
  incr pin_count [llength $pins]
}

proc counts {entries} { join [lmap {key count} $entries {string cat "$key $count"}] {, } }
proc bin_of {value edges} {
  set index 0
  foreach edge $edges {
    if {$value < $edge} { return $index }
    incr index
  }
  return $index
}

puts "trunk_census: [llength $trunk_nets] trunk nets, $pin_count trunk pins, [llength $leaf_nets] leaf nets"
set sizes [dict create 2 0 3 0 4-5 0 6-10 0 11-30 0 >30 0]
set size_labels [dict keys $sizes]
set largest 0
dict for {name count} $net_pins {
  dict incr sizes [lindex $size_labels [bin_of $count {3 4 6 11 31}]]
  if {$count > $largest} { set largest $count }
}
puts [format "trunk_census: pins per net %.2f on average, %d at most; nets by pins: %s" \
  [expr {double($pin_count) / max(1, [llength $trunk_nets])}] $largest [counts $sizes]]

# CLASSES
puts "trunk_census: trunk nets by driver class and load classes"
puts [format "trunk_census:   %-14s %-46s %6s %7s" driver loads nets pins]
foreach {pair nets} [lsort -stride 2 -index 1 -integer -decreasing $pair_nets] {
  lassign $pair driver loads
  puts [format "trunk_census:   %-14s %-46s %6d %7d" $driver $loads $nets [dict get $pair_pins $pair]]
}
puts "trunk_census: trunk pins by cell class: [counts [lsort -stride 2 -index 1 -integer -decreasing $class_pins]]"

# The tree's buffers are SLVT, so an LVT one is mostly a capture clock buffer that the ECO
# (flow/eco/vt_swap.tcl) swapped under its old name.
set cells_by_class [dict create]
set lvt_by_class [dict create]
set gate_copies 0
dict for {name class} $clock_cells {
  dict incr cells_by_class $class
  set master [[$block findInst $name] getMaster]
  if {[string match BUF*_ASAP7_75t_L [$master getName]]} { dict incr lvt_by_class $class }
  if {$class eq "clock gate" && [regexp {_split[0-9]+$} $name]} { incr gate_copies }
}
puts "trunk_census: clock cells by class: [counts [lsort -stride 2 -index 1 -integer -decreasing $cells_by_class]]"
set gates [expr {[dict exists $cells_by_class {clock gate}] ? [dict get $cells_by_class {clock gate}] : 0}]
set lvt [expr {[dict size $lvt_by_class] ? [counts $lvt_by_class] : "none"}]
puts "trunk_census: clock gates $gates, $gate_copies of them copies (*_split<N>); LVT buffers: $lvt"

# LENGTH
# Routed length is the centre line of the wire segments (the binding's getLength gives a pointer)
proc wire_length {wire} {
  set length 0
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      incr length [expr {abs([$shape getDX] - [$shape getDY])}]
    }
  }
  foreach object [list $iterator $path $path_shape] { $object -delete }
  return $length
}

set length_labels {0-2 2-5 5-10 10-20 20-50 >50}
set length_edges {2 5 10 20 50}
set length_nets [dict create]
set length_span [dict create]
set length_wired [dict create]
set length_wire [dict create]
foreach label $length_labels {
  foreach table {length_nets length_span length_wired length_wire} { dict set $table $label 0 }
}
set wired_nets 0
set net_length [dict create]
foreach net $trunk_nets {
  set boxes {}
  foreach iterm [$net getITerms] { lappend boxes [$iterm getBBox] }
  foreach bterm [$net getBTerms] { lappend boxes [$bterm getBBox] }
  if {![llength $boxes]} continue
  set x_min [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y_min [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x_max [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y_max [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set span [expr {($x_max - $x_min + $y_max - $y_min) / $unit}]
  set label [lindex $length_labels [bin_of $span $length_edges]]
  dict set net_length [$net getName] $label
  dict incr length_nets $label
  dict set length_span $label [expr {[dict get $length_span $label] + $span}]
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr wired_nets
  dict incr length_wired $label
  dict set length_wire $label [expr {[dict get $length_wire $label] + [wire_length $wire] / $unit}]
}
puts "trunk_census: trunk nets by half-perimeter of the pin boxes (um), $wired_nets of them with a wire"
puts [format "trunk_census:   %-6s %6s %10s %6s %10s" um nets span wired wire]
foreach label $length_labels {
  puts [format "trunk_census:   %-6s %6d %10.1f %6d %10.1f" $label [dict get $length_nets $label] \
    [dict get $length_span $label] [dict get $length_wired $label] [dict get $length_wire $label]]
}

# NEAREST PINS
# Every trunk pin box goes into the 1 um buckets that it touches. The search walks rings of
# buckets around a pin until the nearest pin of another net found so far is closer than the ring.
# Ring 1 lies beyond any window overlap, so the overlap flags are complete. The search stops at
# search_rings, because before the tree is built a pin may have no other trunk net anywhere.
set pin_boxes {}
set buckets [dict create]
foreach net $trunk_nets {
  set net_id [$net getId]
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set entry [list $net_id [[$iterm getInst] getId] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set index [llength $pin_boxes]
    lappend pin_boxes $entry
    for {set x [expr {[$box xMin] / $grid}]} {$x <= [$box xMax] / $grid} {incr x} {
      for {set y [expr {[$box yMin] / $grid}]} {$y <= [$box yMax] / $grid} {incr y} {
        dict lappend buckets "$x,$y" $index
      }
    }
  }
}

# {distance to any other net's pin, to one on another cell, window overlap with any, with another cell}
proc nearest_pin {index} {
  lassign [lindex $::pin_boxes $index] net cell x_min y_min x_max y_max
  set low_x [expr {$x_min / $::grid}]
  set low_y [expr {$y_min / $::grid}]
  set high_x [expr {$x_max / $::grid}]
  set high_y [expr {$y_max / $::grid}]
  set limit [expr {2 * $::reach}]
  set best Inf
  set best_other Inf
  set overlap 0
  set overlap_other 0
  for {set ring 0} {$ring <= $::search_rings} {incr ring} {
    set keys {}
    for {set x [expr {$low_x - $ring}]} {$x <= $high_x + $ring} {incr x} {
      for {set y [expr {$low_y - $ring}]} {$y <= $high_y + $ring} {incr y} {
        if {$ring && $x > $low_x - $ring && $x < $high_x + $ring && $y > $low_y - $ring && $y < $high_y + $ring} {
          set y [expr {$high_y + $ring - 1}]
          continue
        }
        lappend keys "$x,$y"
      }
    }
    foreach key $keys {
      if {![dict exists $::buckets $key]} continue
      foreach other [dict get $::buckets $key] {
        lassign [lindex $::pin_boxes $other] other_net other_cell o_x_min o_y_min o_x_max o_y_max
        if {$other_net == $net} continue
        set dx [expr {max(0, $o_x_min - $x_max, $x_min - $o_x_max)}]
        set dy [expr {max(0, $o_y_min - $y_max, $y_min - $o_y_max)}]
        set distance [expr {hypot($dx, $dy)}]
        set windows [expr {$dx < $limit && $dy < $limit}]
        if {$distance < $best} { set best $distance }
        if {$windows} { set overlap 1 }
        if {$other_cell != $cell} {
          if {$distance < $best_other} { set best_other $distance }
          if {$windows} { set overlap_other 1 }
        }
      }
    }
    if {$ring >= 1 && $best_other <= $ring * $::grid} break
  }
  list $best $best_other $overlap $overlap_other
}

set near_labels {0 <0.1 0.1-0.2 0.2-0.5 0.5-1 1-2 >2}
set near_edges {1e-9 0.1 0.2 0.5 1 2}
set started [clock milliseconds]
set nearest_any {}
set nearest_other {}
set overlaps 0
set overlaps_other 0
for {set index 0} {$index < [llength $pin_boxes]} {incr index} {
  lassign [nearest_pin $index] best best_other overlap overlap_other
  lappend nearest_any [expr {$best / $unit}]
  lappend nearest_other [expr {$best_other / $unit}]
  incr overlaps $overlap
  incr overlaps_other $overlap_other
}
proc near_summary {values} {
  set bins [dict create]
  foreach label $::near_labels { dict set bins $label 0 }
  foreach value $values { dict incr bins [lindex $::near_labels [bin_of $value $::near_edges]] }
  set sorted [lsort -real $values]
  set middle [lindex $sorted [expr {[llength $sorted] / 2}]]
  format "%s; minimum %.3f, median %.3f um" [counts $bins] [lindex $sorted 0] $middle
}
puts "trunk_census: nearest trunk pin of another net, edge to edge (um, [llength $pin_boxes] pins,\
  [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]] s)"
puts "trunk_census:   any cell: [near_summary $nearest_any]"
puts "trunk_census:   another cell: [near_summary $nearest_other]"
puts "trunk_census: pin windows ($pin_reach um) overlapping another trunk net's window: $overlaps of [llength $pin_boxes],\
  $overlaps_other of them with a pin of another cell"

# LOW SHAPES
if {$wired_nets == 0} {
  puts "trunk_census: shapes below $lowest_trunk_layer not sorted: no trunk net has a wire in this database"
  exit
}

proc pin_windows {net} {
  set windows {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend windows [list [expr {[$box xMin] - $::reach}] [expr {[$box yMin] - $::reach}] \
      [expr {[$box xMax] + $::reach}] [expr {[$box yMax] + $::reach}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend windows [list [expr {[$box xMin] - $::reach}] [expr {[$box yMin] - $::reach}] \
      [expr {[$box xMax] + $::reach}] [expr {[$box yMax] + $::reach}]]
  }
  return $windows
}

# 1 when the windows together cover the box. The box is cut along its longer side by the windows
# that span its whole width, and those pieces must cover its length.
proc covered {box windows} {
  lassign $box x_min y_min x_max y_max
  set along_x [expr {($x_max - $x_min) >= ($y_max - $y_min)}]
  set pieces {}
  foreach window $windows {
    lassign $window w_x_min w_y_min w_x_max w_y_max
    if {$along_x} {
      if {$w_y_min <= $y_min && $w_y_max >= $y_max} { lappend pieces [list $w_x_min $w_x_max] }
    } else {
      if {$w_x_min <= $x_min && $w_x_max >= $x_max} { lappend pieces [list $w_y_min $w_y_max] }
    }
  }
  set reached [expr {$along_x ? $x_min : $y_min}]
  set end [expr {$along_x ? $x_max : $y_max}]
  foreach piece [lsort -integer -index 0 $pieces] {
    lassign $piece low high
    if {$low > $reached} break
    set reached [expr {max($reached, $high)}]
  }
  expr {$reached >= $end}
}

# Windows of every trunk pin, port included, in the same buckets
set window_boxes {}
set window_buckets [dict create]
foreach net $trunk_nets {
  foreach window [pin_windows $net] {
    lassign $window x_min y_min x_max y_max
    set index [llength $window_boxes]
    lappend window_boxes [list [$net getId] {*}$window]
    for {set x [expr {$x_min / $grid}]} {$x <= $x_max / $grid} {incr x} {
      for {set y [expr {$y_min / $grid}]} {$y <= $y_max / $grid} {incr y} {
        dict lappend window_buckets "$x,$y" $index
      }
    }
  }
}

proc in_foreign_window {net_id x_min y_min x_max y_max} {
  for {set x [expr {$x_min / $::grid}]} {$x <= $x_max / $::grid} {incr x} {
    for {set y [expr {$y_min / $::grid}]} {$y <= $y_max / $::grid} {incr y} {
      if {![dict exists $::window_buckets "$x,$y"]} continue
      foreach index [dict get $::window_buckets "$x,$y"] {
        lassign [lindex $::window_boxes $index] other w_x_min w_y_min w_x_max w_y_max
        if {$other == $net_id} continue
        if {$w_x_min < $x_max && $x_min < $w_x_max && $w_y_min < $y_max && $y_min < $w_y_max} { return 1 }
      }
    }
  }
  return 0
}

# The manufacturability count is kept apart from the sort tables, so that a shape that the sort
# loses or counts twice shows as a difference.
set rule_misses 0
set low_shapes 0
set grow [expr {$own_reach - $reach}]
set kinds {overrun foreign elsewhere}
set overrun_foreign 0
foreach kind $kinds {
  set by_layer($kind) {}
  set by_class($kind) {}
  set by_length($kind) {}
}
foreach net $trunk_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set windows [pin_windows $net]
  set near_boxes [lmap window $windows {
    lassign $window x_min y_min x_max y_max
    list [expr {$x_min - $grow}] [expr {$y_min - $grow}] [expr {$x_max + $grow}] [expr {$y_max + $grow}]
  }]
  set pair [join [dict get $net_class [$net getName]] " > "]
  foreach shape [wire_shapes $wire] {
    lassign $shape layer x_min y_min x_max y_max
    if {[[$tech findLayer $layer] getRoutingLevel] >= $lowest_level} continue
    incr low_shapes
    if {[covered [lrange $shape 1 end] $windows]} continue
    incr rule_misses

    set near_own 0
    foreach box $near_boxes {
      lassign $box n_x_min n_y_min n_x_max n_y_max
      if {$x_min >= $n_x_min && $y_min >= $n_y_min && $x_max <= $n_x_max && $y_max <= $n_y_max} {
        set near_own 1
        break
      }
    }
    set foreign [in_foreign_window [$net getId] $x_min $y_min $x_max $y_max]
    if {$near_own} {
      set kind overrun
      incr overrun_foreign $foreign
    } elseif {$foreign} {
      set kind foreign
    } else {
      set kind elsewhere
    }
    dict incr by_layer($kind) $layer
    dict incr by_class($kind) $pair
    dict incr by_length($kind) [dict get $net_length [$net getName]]
  }
}

puts "trunk_census: trunk shapes below $lowest_trunk_layer on $wired_nets wired trunk nets: $low_shapes, $rule_misses outside their own pin windows"
set kind_names [dict create overrun "(a) within [expr {$own_reach / $unit}] um of an own pin, past its window" \
  foreign "(b) into another trunk net's window" elsewhere "(c) elsewhere below $lowest_trunk_layer"]
set sorted_misses 0
set class_misses 0
foreach kind $kinds {
  set total 0
  foreach {layer count} $by_layer($kind) { incr total $count }
  foreach {pair count} $by_class($kind) { incr class_misses $count }
  incr sorted_misses $total
  puts "trunk_census: [dict get $kind_names $kind]: $total"
  if {!$total} continue
  puts "trunk_census:   by layer: [counts [lsort -stride 2 $by_layer($kind)]]"
  puts "trunk_census:   by net class: [counts [lsort -stride 2 -index 1 -integer -decreasing $by_class($kind)]]"
  set ordered {}
  foreach label $length_labels {
    if {[dict exists $by_length($kind) $label]} { lappend ordered $label [dict get $by_length($kind) $label] }
  }
  puts "trunk_census:   by net half-perimeter (um): [counts $ordered]"
}
puts "trunk_census: (a) shapes that also reach into another trunk net's window: $overrun_foreign"
puts "trunk_census: misses sorted $sorted_misses, manufacturability rule $rule_misses"
if {$sorted_misses != $rule_misses || $class_misses != $rule_misses} {
  error "trunk_census: $sorted_misses sorted misses against $rule_misses by the manufacturability rule"
}
