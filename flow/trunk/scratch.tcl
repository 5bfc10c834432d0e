# TRUNK SCRATCH DATABASE
# From a global-routed database, keep only the clock trunk nets, the cells on them, the cells
# within a micron of their pins, the macros and the supply wiring, so that a detailed route of the
# trunk alone does not analyse pin access for every cell of the block. A net is a trunk net when
# it is a clock net and not every load is a register or macro clock pin (the rule of the
# manufacturability report). Inputs: KUDUS_SCRATCH_IN (database), KUDUS_SCRATCH_OUT (database).
foreach variable {KUDUS_SCRATCH_IN KUDUS_SCRATCH_OUT} {
  if {![info exists ::env($variable)]} { error "scratch: $variable is not set" }
}
read_db $::env(KUDUS_SCRATCH_IN)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] trunk_nets.tcl]
set trunk [trunk_nets $block]
set trunk_ids [dict create]
foreach net $trunk { dict set trunk_ids [$net getId] 1 }

# Cells on trunk nets, and a bucket map of every other cell's box for the neighbour search
set keep [dict create]
set pins 0
foreach net $trunk {
  foreach iterm [$net getITerms] {
    dict set keep [[$iterm getInst] getId] 1
    incr pins
  }
}
set reach [expr {$unit}]
set bucket [expr {2 * $unit}]
set buckets [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $bucket}]} {$bx <= [$box xMax] / $bucket} {incr bx} {
    for {set by [expr {[$box yMin] / $bucket}]} {$by <= [$box yMax] / $bucket} {incr by} {
      dict lappend buckets "$bx,$by" $inst
    }
  }
  if {[[$inst getMaster] isBlock]} { dict set keep [$inst getId] 1 }
}
set neighbours 0
foreach net $trunk {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
      for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
        if {![dict exists $buckets "$bx,$by"]} continue
        foreach inst [dict get $buckets "$bx,$by"] {
          if {[dict exists $keep [$inst getId]]} continue
          set cell [$inst getBBox]
          if {[$cell xMax] < $x0 || [$cell xMin] > $x1 || [$cell yMax] < $y0 || [$cell yMin] > $y1} continue
          dict set keep [$inst getId] 1
          incr neighbours
        }
      }
    }
  }
}

set nets_before [llength [$block getNets]]
set insts_before [llength [$block getInsts]]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[dict exists $trunk_ids [$net getId]]} continue
  odb::dbNet_destroy $net
}
foreach inst [$block getInsts] {
  if {[dict exists $keep [$inst getId]]} continue
  odb::dbInst_destroy $inst
}
puts "scratch: [llength $trunk] trunk nets with $pins pins; kept [llength [$block getInsts]] of $insts_before cells ($neighbours neighbours), [llength [$block getNets]] of $nets_before nets"
write_db $::env(KUDUS_SCRATCH_OUT)
