# TRUNK PINS CLEAR OF THE M5 STRAPS
# A trunk net may have only via stacks to its pins below M5, each within 0.082 um of the pin's box
# (specification, Clocks). Where an M5 strap pair of the power grid covers a pin's window, no M5
# track in the window keeps the 0.072 um spacing that the kit asks next to metal wider than
# 0.025 um, and the router must leave the window below M5 (trunk scratch route of run d1: 42
# violations not against its obstructions, 39 of them M5 or M6 spacing or shorts to VDD and VSS,
# which left 31 of 160 trunk nets to the ordinary router).
# Hooks are sourced inside a procedure, so the values that the procedures read are global.
# Every cell with a trunk pin is therefore moved along its row to the nearest site at which each
# of its trunk pins has only free M5 tracks in its window, then legalized, and then held FIRM, so that
# later legalization leaves it there. Trunk pins: the clock input of every clock gate, leaf buffer
# and tree buffer, and the output of every tree buffer.
set strap_block [ord::get_db_block]
set strap_unit [$strap_block getDbUnitsPerMicron]
set ::strap_reach [expr {round(0.082 * $strap_unit)}] ;# the pin window, as the manufacturability report
set ::strap_half_wire [expr {round(0.012 * $strap_unit)}] ;# half an M5 wire
set ::strap_spacing [expr {round(0.072 * $strap_unit)}] ;# M5 spacing next to metal wider than 0.025 um
set strap_site [expr {round(0.054 * $strap_unit)}]
set strap_most 40 ;# sites either way, more than half the strap pitch (4.03 um)
set ::strap_row [[[lindex [$strap_block getRows] 0] getSite] getHeight]

# M5 tracks (vertical lines)
set strap_grid [$strap_block findTrackGrid [[ord::get_db_tech] findLayer M5]]
if {$strap_grid eq "NULL"} { error "strap_clearance: no M5 track grid" }
lassign [$strap_grid getGridPatternX 0] ::strap_track_origin strap_track_count ::strap_track_step

# M5 shapes of the supply nets
set ::strap_boxes {}
foreach net [$strap_block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M5"} continue
      lappend ::strap_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
if {![llength $::strap_boxes]} { error "strap_clearance: the power grid has no M5 shape" }

# 1 when every M5 track in the pin's window keeps its spacing to the straps. One free track is not
# enough: the router picks the pin's access point, and with it the track of the via stack, before
# it sees the straps (run d3's trunk stage: 13 of its 15 violations not against the obstructions
# were M5 spacing to a strap at a trunk pin that had a free track in its window).
proc strap_pin_free {box dx} {
  set x0 [expr {[$box xMin] + $dx - $::strap_reach + $::strap_half_wire}]
  set x1 [expr {[$box xMax] + $dx + $::strap_reach - $::strap_half_wire}]
  set y0 [expr {[$box yMin] - $::strap_reach}]
  set y1 [expr {[$box yMax] + $::strap_reach}]
  set first [expr {int(ceil(double($x0 - $::strap_track_origin) / $::strap_track_step))}]
  set tracks 0
  for {set x [expr {$::strap_track_origin + $first * $::strap_track_step}]} {$x <= $x1} {incr x $::strap_track_step} {
    incr tracks
    foreach strap $::strap_boxes {
      lassign $strap sx0 sy0 sx1 sy1
      if {$sy1 < $y0 || $sy0 > $y1} continue
      if {$x > $sx0 - $::strap_spacing - $::strap_half_wire && $x < $sx1 + $::strap_spacing + $::strap_half_wire} {
        return 0
      }
    }
  }
  return [expr {$tracks > 0}]
}

proc strap_fixed_cells {} {
  set fixed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    dict lappend fixed [expr {[$box yMin] / $::strap_row}] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[[$inst getMaster] isBlock]} { dict lappend fixed block [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
  }
  return $fixed
}

# 1 when the cell's box at (x, y) overlaps no cell that legalization cannot move
proc strap_site_free {inst x y fixed} {
  set master [$inst getMaster]
  set x1 [expr {$x + [$master getWidth]}]
  set y1 [expr {$y + [$master getHeight]}]
  set candidates {}
  foreach key [list [expr {$y / $::strap_row}] block] {
    if {[dict exists $fixed $key]} { lappend candidates {*}[dict get $fixed $key] }
  }
  foreach box $candidates {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $x1 && $x < $bx1 && $by0 < $y1 && $y < $by1} { return 0 }
  }
  return 1
}

proc strap_trunk_pins {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set pins {}
  if {[string match ICG* $master]} {
    lappend pins [$inst findITerm CLK]
  } elseif {[string match clkleaf* $name] || [string match clkbuf_macro* $name]} {
    lappend pins [$inst findITerm A]
  } elseif {[string match clkbuf_trunk* $name]} {
    lappend pins [$inst findITerm A] [$inst findITerm Y]
  }
  return $pins
}

proc strap_blocked_cells {} {
  set blocked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pins [strap_trunk_pins $inst]
    foreach pin $pins {
      if {![strap_pin_free [$pin getBBox] 0]} {
        lappend blocked $inst
        break
      }
    }
  }
  return $blocked
}

set strap_cells 0
for {set round 1} {$round <= 5} {incr round} {
  set blocked [strap_blocked_cells]
  puts "strap_clearance: round $round, [llength $blocked] cells with a trunk pin under an M5 strap"
  if {![llength $blocked]} break
  # From the second round a cell that legalization put back under a strap tries the rows above
  # and below as well, where the sites next to it may be taken
  set rows [expr {$round == 1 ? {0} : {0 1 -1 2 -2}}]
  set fixed [strap_fixed_cells]
  foreach inst $blocked {
    set pins [strap_trunk_pins $inst]
    set moved 0
    foreach row $rows {
      for {set step [expr {$row == 0 ? 1 : 0}]} {$step <= $strap_most && !$moved} {incr step} {
        foreach sign {1 -1} {
          set dx [expr {$sign * $step * $strap_site}]
          set clear 1
          foreach pin $pins {
            if {![strap_pin_free [$pin getBBox] $dx]} {
              set clear 0
              break
            }
          }
          lassign [$inst getLocation] x y
          set x [expr {$x + $dx}]
          set y [expr {$y + $row * $::strap_row}]
          if {$clear && $round >= 3 && ![strap_site_free $inst $x $y $fixed]} { set clear 0 }
          if {$clear} {
            $inst setLocation $x $y
            # From the third round the cell is held at its clear site, and legalization moves its
            # neighbours instead
            if {$round >= 3} { $inst setPlacementStatus FIRM }
            set moved 1
            break
          }
        }
      }
      if {$moved} break
    }
    if {!$moved} { puts "strap_clearance: [$inst getName] finds no clear site within $strap_most sites" }
  }
  detailed_placement
}
set left [strap_blocked_cells]
foreach inst [$strap_block getInsts] {
  if {[llength [strap_trunk_pins $inst]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    incr strap_cells
  }
}
puts "strap_clearance: $strap_cells trunk cells held FIRM, [llength $left] of them with a trunk pin under an M5 strap"
foreach inst $left {
  lassign [$inst getLocation] x y
  puts [format "strap_clearance:   %s at (%.3f, %.3f) um" [$inst getName] [expr {$x / double($strap_unit)}] [expr {$y / double($strap_unit)}]]
}
