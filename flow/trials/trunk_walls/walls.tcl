# PIN WINDOW WALLS (trial)
# A clock trunk net may run below M5 only inside its pins' windows, each the pin's box grown by the
# via stack's reach (0.082 um, derived in the manufacturability report). The detailed router takes
# guides as a cost, so inside a pin gcell it runs trunk wires on M2 to M4 well past the window.
# Here every window gets routing blockages just outside it, a layer's spacing away: on M2 and M4
# (horizontal) at its left and right edges, on M3 (vertical) at its top and bottom edges. Walls
# never enter another trunk window, and on M2 they leave a gap at every other pin, so that pin
# access stays free. A window with no free M5 track inside it (under a strap pair) gets no walls.
# walls.py computes the rectangles; they are made here as routing obstructions.
# With ::walls_rows set to 1 the walls keep to the trunk cell's own row (second form, run a2c):
# the M3 walls lie on the row's edges, or just outside the window where the window ends inside
# the row, and the M2 and M4 walls span only the row's inner tracks. In run a2b, 69% of the
# router's violations after five passes were signal wires on M3 touching walls that reached into
# the next row.
set walls_dir [file dirname [info script]]
set walls_block [ord::get_db_block]
set walls_tech [ord::get_db_tech]
set walls_work [expr {[info exists ::env(KUDUS_WALLS_WORK)] ? $::env(KUDUS_WALLS_WORK) : $::env(RESULTS_DIR)}]
set walls_in [file join $walls_work trunk_walls_in.txt]
set walls_out [file join $walls_work trunk_walls_out.tcl]

proc walls_is_trunk {net} {
  if {[$net getSigType] ne "CLOCK"} { return 0 }
  set loads 0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    incr loads
    set master [[$pin getInst] getMaster]
    if {[string match ICG* [$master getName]] || !([$master isBlock] || [$master isSequential])} { return 1 }
  }
  return [expr {$loads == 0}]
}

set handle [open $walls_in w]
foreach name {M2 M3 M4 M5} {
  set layer [$walls_tech findLayer $name]
  puts $handle "L $name [$layer getWidth] [$layer getSpacing]"
}
foreach grid [$walls_block getTrackGrids] {
  if {[[$grid getTechLayer] getName] ne "M5"} continue
  puts $handle "X [$grid getGridX]"
}
set die [$walls_block getDieArea]
puts $handle "D [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach net [$walls_block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
        puts $handle "S [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
    continue
  }
  set kind [expr {[walls_is_trunk $net] ? "T" : "P"}]
  set id [$net getId]
  foreach pin [$net getITerms] {
    set box [$pin getBBox]
    set macro [[[$pin getInst] getMaster] isBlock]
    set cell [[$pin getInst] getBBox]
    puts $handle "$kind $id $macro [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$cell yMin] [$cell yMax]"
  }
}
close $handle

set python [expr {[info exists ::env(PYTHON3)] ? $::env(PYTHON3) : "python3"}]
set walls_form [expr {[info exists ::walls_rows] && $::walls_rows ? "--rows" : ""}]
puts [exec $python [file join $walls_dir walls.py] {*}$walls_form $walls_in $walls_out]
set walls_made 0
source $walls_out
puts "trunk_walls: $walls_made routing obstructions made"
