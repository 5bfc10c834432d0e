# Prints the [power] sources for signoff/kudus_ddp.toml from a database with the grid built.
# Each rail's bumps stand on a 50 um square array, VSS offset from VDD by half a pitch both
# ways. A bump's 16 um pad feeds every M9 strap of its rail that it covers, at three heights.
set bump_pitch 50.0
set pad_size 16.0
set database $::env(KUDUS_CHECK_DB)
if {![file isfile $database]} { error "bump_sources: no file $database" }
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

foreach {rail start_x start_y} [list VDD [expr {$bump_pitch / 2}] [expr {$bump_pitch / 2}] \
                                     VSS $bump_pitch $bump_pitch] {
  set net [$block findNet $rail]
  if {$net eq "NULL"} { error "bump_sources: no net $rail" }

  # M9 straps of this rail: centre, bottom and top
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  set straps [lsort -real -index 0 -unique $straps]
  if {[llength $straps] == 0} { error "bump_sources: $rail has no M9 straps" }

  set points {}
  for {set x $start_x} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $start_y} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
      foreach strap $straps {
        lassign $strap centre bottom top
        if {abs($centre - $x) > $pad_size / 2} continue
        foreach dy {-6.0 0.0 6.0} {
          # A pad over the die's edge feeds only the strap that lies under it
          set point [expr {$y + $dy}]
          if {$point < $bottom || $point > $top} continue
          lappend points [format {["M9", %.3f, %.3f]} $centre $point]
        }
      }
    }
  }
  puts "sources.$rail = \[[join $points {, }]\]"
}
