set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

# INPUTS
foreach variable {KUDUS_CHECK_DB KUDUS_RULES SCRIPTS_DIR} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} { error "manufacturability: $variable is not set" }
}
foreach file [list $::env(KUDUS_CHECK_DB) $::env(KUDUS_RULES)/reserved_tracks.tcl $::env(KUDUS_RULES)/padding.tcl] {
  if {![file isfile $file]} { error "manufacturability: no file $file" }
}
# A placed database has no signal wires yet; only then may the wire checks be left out, and it is said.
set placed_only [expr {[info exists ::env(KUDUS_PLACED_ONLY)] && $::env(KUDUS_PLACED_ONLY)}]

# The libraries give the masters their sequential flag, which tells clock sinks from tree cells
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(KUDUS_CHECK_DB)
source $::env(KUDUS_RULES)/reserved_tracks.tcl
source $::env(KUDUS_RULES)/padding.tcl

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set tech [$block getTech]

# SHAPES
# Every metal box of a net's wire, vias expanded into their layers: {layer x_min y_min x_max y_max} in DBU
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
      if {$via eq "NULL"} { error "manufacturability: a via of [[$wire getNet] getName] has no definition" }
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
  return $shapes
}

# RESERVED TRACKS
# The centres are offset + k * pitch from the die edge, so the nearest ones are found by arithmetic
# instead of walking ::reserved_tracks::positions for every shape. The keep-out distance is the
# same as in ::reserved_tracks::clear: half the reserved wire plus the spacing for the shape's width.
set die [$block getDieArea]
set reserved_base [dict create M6 [expr {[$die yMin] / $unit}] M7 [expr {[$die xMin] / $unit}]]
set reserved_high [dict create M6 [expr {[$die yMax] / $unit}] M7 [expr {[$die xMax] / $unit}]]

proc on_reserved {layer x_min y_min x_max y_max} {
  set entry [set ::reserved_tracks::$layer]
  if {[dict get $entry axis] eq "y"} {
    set low [expr {$y_min / $::unit}]
    set high [expr {$y_max / $::unit}]
  } else {
    set low [expr {$x_min / $::unit}]
    set high [expr {$x_max / $::unit}]
  }
  set pitch [dict get $entry pitch]
  set half [expr {[dict get $entry width] / 2.0}]
  set keep [expr {$half + [::reserved_tracks::spacing $layer [expr {$high - $low}]]}]
  set first [expr {[dict get $::reserved_base $layer] + [dict get $entry offset]}]
  set last [expr {[dict get $::reserved_high $layer] - $half}]
  set index [expr {max(0, int(ceil(($low - $keep + 1e-6 - $first) / $pitch)))}]
  set centre [expr {$first + $index * $pitch}]
  return [expr {$centre <= $last + 1e-9 && $centre < $high + $keep - 1e-6}]
}

set reserved_counts [dict create signal 0 clock 0 special 0 pins 0 macros 0]
set reserved_shown 0
proc reserved_hit {kind owner layer x_min y_min x_max y_max} {
  dict incr ::reserved_counts $kind
  if {[incr ::reserved_shown] <= 20} {
    puts [format "reserved track: %s %s %s (%.3f %.3f) (%.3f %.3f)" $kind $owner $layer \
      [expr {$x_min / $::unit}] [expr {$y_min / $::unit}] [expr {$x_max / $::unit}] [expr {$y_max / $::unit}]]
  }
}

# Routed wires of every signal and clock net
set routed_nets 0
set wire_shape_count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed_nets
  set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
  foreach shape [wire_shapes $wire] {
    incr wire_shape_count
    lassign $shape layer x_min y_min x_max y_max
    if {$layer ni $::reserved_tracks::layers} continue
    if {[on_reserved $layer $x_min $y_min $x_max $y_max]} { reserved_hit $kind [$net getName] {*}$shape }
  }
}

# Supply wires, their vias and routing blockages, by the rules script's own procedure
dict set reserved_counts special [::reserved_tracks::check_special]
set special_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set layers [lmap via_box [$via getBoxes] {[$via_box getTechLayer] getName}]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      foreach layer $layers { if {$layer in $::reserved_tracks::layers} { incr special_shapes } }
    }
  }
}

# Port pins and the macros' own pins and obstructions
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni $::reserved_tracks::layers} continue
      set shape [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[on_reserved {*}$shape]} { reserved_hit pins [$bterm getName] {*}$shape }
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set transform [$inst getTransform]
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach pin [$mterm getMPins] { lappend boxes {*}[$pin getGeometry] }
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni $::reserved_tracks::layers} continue
    set rect [odb::Rect]
    $box getBox $rect
    $transform apply $rect
    set shape [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    if {[on_reserved {*}$shape]} { reserved_hit macros [$inst getName] {*}$shape }
  }
}

set reserved_total 0
dict for {kind count} $reserved_counts { incr reserved_total $count }
puts "reserved tracks: [llength [::reserved_tracks::positions M6]] on M6, [llength [::reserved_tracks::positions M7]] on M7"
puts "reserved tracks: $routed_nets routed nets, $wire_shape_count wire shapes read, $special_shapes supply shapes on M6 and M7"
puts "reserved tracks: shapes on them: [join [lmap {kind count} $reserved_counts {string cat "$kind $count"}] {, }]"
if {$reserved_total} { fail "$reserved_total block shapes lie on reserved M6 or M7 tracks" }
if {$routed_nets == 0} {
  if {$placed_only} {
    puts "reserved tracks: no routed net in this database, so only supply, blockage, port and macro shapes were checked"
  } else {
    fail "no routed net in [file tail $::env(KUDUS_CHECK_DB)]; give a routed database"
  }
}

# CLOCK TREE LAYERS
# The tree is traced from the clock ports through every cell that is neither a register, a clock
# gate nor a macro. A net that reaches none of those is a trunk net (root to the last buffer level)
# and must lie on M5 to M7. Its wires below M5 are allowed only as pin access: a lower shape must lie
# wholly inside the union of its net's pin windows, each window the pin's box grown by pin_reach on
# every side. The reach is two global-routing cells of 0.57 um, the area in which the router leaves
# a trunk net its lower layers for the via stack down to a pin.
set clock_ports [expr {[info exists ::env(KUDUS_CLOCK_PORTS)] ? $::env(KUDUS_CLOCK_PORTS) : {core_clk}}]
set pin_reach 1.14 ;# um
set lowest_trunk_layer M5

set lowest_level [[$tech findLayer $lowest_trunk_layer] getRoutingLevel]
proc is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {[$master isBlock] || [$master isSequential]}
}

set trunk_nets {}
set leaf_nets {}
set visited [dict create]
set queue {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "manufacturability: no clock port $port" }
  lappend queue [$bterm getNet]
}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_sink $iterm]} {
      incr sinks
      # A clock gate's output carries the clock on; only its clock pin counts as its input here
      if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} { lappend queue $gated }
      }
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
  }
  if {$sinks} { lappend leaf_nets $net } else { lappend trunk_nets $net }
}

proc pin_windows {net} {
  set reach [expr {round($::pin_reach * $::unit)}]
  set windows {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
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

set trunk_routed 0
set trunk_low_shapes 0
set trunk_low_allowed 0
set trunk_low_misses 0
foreach net $trunk_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr trunk_routed
  set windows [pin_windows $net]
  foreach shape [wire_shapes $wire] {
    lassign $shape layer x_min y_min x_max y_max
    if {[[$tech findLayer $layer] getRoutingLevel] >= $lowest_level} continue
    incr trunk_low_shapes
    if {[covered [lrange $shape 1 end] $windows]} {
      incr trunk_low_allowed
      continue
    }
    if {[incr trunk_low_misses] <= 20} {
      puts [format "clock layers: %s on %s at (%.3f %.3f) (%.3f %.3f) is not pin access" [$net getName] $layer \
        [expr {$x_min / $unit}] [expr {$y_min / $unit}] [expr {$x_max / $unit}] [expr {$y_max / $unit}]]
    }
  }
}
puts "clock layers: [llength $trunk_nets] trunk nets ($trunk_routed routed), [llength $leaf_nets] leaf nets"
puts "clock layers: $trunk_low_shapes trunk shapes below $lowest_trunk_layer, $trunk_low_allowed of them pin access within $pin_reach um"
if {$trunk_low_misses} { fail "$trunk_low_misses clock trunk shapes below $lowest_trunk_layer away from any pin" }
if {![llength $leaf_nets]} { fail "the clock trace from $clock_ports reached no register" }
if {$trunk_routed == 0 && !$placed_only} { fail "no clock trunk net is routed" }

# PADDING
# Neighbours are the cells in the same row; fill and decap cells are left out, because they may
# fill the padding site after routing. Taps count as neighbours.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows [dict create]
set padded_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  if {![$inst isPlaced]} { error "manufacturability: [$inst getName] is not placed" }
  set padded [expr {[$master getName] in $padded_masters}]
  incr padded_count $padded
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $padded [$inst getName]]
}
set padding_misses 0
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  for {set index 1} {$index < [llength $cells]} {incr index} {
    lassign [lindex $cells [expr {$index - 1}]] - left_end left_padded left_name
    lassign [lindex $cells $index] right_start - right_padded right_name
    if {!$left_padded && !$right_padded} continue
    set gap [expr {$right_start - $left_end}]
    if {$gap >= $site_width} continue
    if {[incr padding_misses] <= 20} {
      puts [format "padding: %s and %s are %.3f um apart at y %.3f" $left_name $right_name [expr {$gap / $unit}] [expr {$y / $unit}]]
    }
  }
}
puts "padding: $padded_count padded cells in [dict size $rows] rows, $padding_misses neighbours closer than one site ([expr {$site_width / $unit}] um)"
if {$padded_count == 0} { fail "no cell with five or more signal pins is placed" }
if {$padding_misses} { fail "$padding_misses padded cells have a neighbour closer than one site" }

# VERDICT
if {[llength $failures]} {
  puts "manufacturability: [llength $failures] failures"
  exit 1
}
puts "manufacturability: passed"
