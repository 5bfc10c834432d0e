# TRUNK SCRATCH ROUTE
# Detailed route of the scratch database (scratch.tcl) with M2 to M4 blocked outside holes at the
# trunk pins (holes.py), so that every trunk net climbs to M5 inside its pin windows and runs on M5
# to M7 between them. The iterations are bounded: violations against the obstructions cannot be
# repaired here. Inputs: KUDUS_SCRATCH_OUT (the database that scratch.tcl wrote), KUDUS_SCRATCH_WORK
# (folder for the dump, the obstructions, the reports and scratch_routed.odb), KUDUS_SCRATCH_ITER
# (last iteration); KUDUS_SCRATCH_EXCLUSIVE=1 for the holes' exclusive form, KUDUS_SCRATCH_TIGHT=1
# for holes the size of the pin windows (the flow sets both), and KUDUS_SCRATCH_HOLES_ONLY=1 to
# stop once the obstructions are made.
foreach variable {KUDUS_SCRATCH_OUT KUDUS_SCRATCH_WORK KUDUS_SCRATCH_ITER} {
  if {![info exists ::env($variable)]} { error "route_scratch: $variable is not set" }
}
set here [file dirname [info script]]
set work $::env(KUDUS_SCRATCH_WORK)
read_db $::env(KUDUS_SCRATCH_OUT)
source [file join $here trunk_nets.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dump [file join $work holes_in.txt]
set handle [open $dump w]
set die [$block getDieArea]
puts $handle "D [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach name {M2 M3 M4} { puts $handle "L $name" }
foreach net [trunk_nets $block] {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    puts $handle "P [$net getId] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    puts $handle "P [$net getId] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $handle
set python [expr {[info exists ::env(PYTHON3)] ? $::env(PYTHON3) : "python3"}]
set holes [file join $work holes_out.tcl]
set form {}
if {[info exists ::env(KUDUS_SCRATCH_EXCLUSIVE)] && $::env(KUDUS_SCRATCH_EXCLUSIVE)} { lappend form --exclusive }
if {[info exists ::env(KUDUS_SCRATCH_TIGHT)] && $::env(KUDUS_SCRATCH_TIGHT)} { lappend form --tight }
puts [exec $python [file join $here holes.py] {*}$form $dump $holes]
set holes_made 0
proc holes_obstruct {name x0 y0 x1 y1} {
  odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $name] $x0 $y0 $x1 $y1
  incr ::holes_made
}
source $holes
puts "route_scratch: $holes_made obstructions"
if {[info exists ::env(KUDUS_SCRATCH_HOLES_ONLY)] && $::env(KUDUS_SCRATCH_HOLES_ONLY)} exit
set_routing_layers -signal M2-M7 -clock M2-M7
detailed_route -droute_end_iter $::env(KUDUS_SCRATCH_ITER) -output_drc [file join $work scratch_drc.rpt] \
  -output_maze [file join $work scratch_maze.log] -drc_report_iter_step 1 -verbose 1
write_db [file join $work scratch_routed.odb]
