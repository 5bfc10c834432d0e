# ECO ROUTING
# Routes the nets whose wires the ECO removed, and those named in eco_clear_nets.txt, to which the
# stage runner adds the cell of a pin that stopped an earlier try with DRT-1231, and in the last
# try every signal net.
#
# DRT-1231 on a routed database: the router stores a wire cut at the edges of the windows that
# routed it, and on a routed net it finds a net's pins from the wire ends inside its window. Where
# a cut lies on a pin of the same net and the pin's access points lie across the window edge, a
# window that holds the cut but no access point stops with DRT-1231. The full routing's first
# pass cuts every wire on the window lines of offset 0, and the ECO's first pass visits every
# window at that offset again. On run c12's ECO the three pins that stopped two tries (two D pins
# whose wire was cut 4 nm inside the pin's left edge, one SE pin) were all such cuts; 278 routed
# nets had one on some global-routing cell line, 39 of them on the first pass's lines. So before
# routing, the wires of every net with a cut on a same-net pin on any global-routing cell line
# (the repair passes use every offset) are removed too and routed again from their guides.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_eco_placed.odb 5_1_grt.sdc
source $::env(KUDUS_FLOW)/hooks/pre_route.tcl
set block [ord::get_db_block]
set clear_file $::env(RESULTS_DIR)/eco_clear_nets.txt

proc clear_nets {names} {
  set cleared 0
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "eco_route: no net $name" }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  return $cleared
}

proc instance_nets {pin_name} {
  set split [string last / $pin_name]
  set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} { error "eco_route: no cell for pin $pin_name" }
  set names {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend names [$net getName] }
  }
  return $names
}

# Entries are nets, pins whose cell's nets are all cleared, or "all" for every signal net
set names {}
foreach entry [split [string trim [read [set handle [open $clear_file]]]] \n] {
  if {$entry eq ""} continue
  if {$entry eq "all"} {
    foreach net [$block getNets] {
      if {![$net isSpecial]} { lappend names [$net getName] }
    }
  } elseif {[[ord::get_db_block] findNet $entry] ne "NULL"} {
    lappend names $entry
  } else {
    lappend names {*}[instance_nets $entry]
  }
}
close $handle
puts "eco_route: [clear_nets $names] wires cleared from $clear_file"

# Nets whose wire has a cut on a global-routing cell line lying on a pin of the same net
proc window_cut_nets {block} {
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  if {[llength $xs] < 2 || [llength $ys] < 2} { error "eco_route: no global-routing grid" }
  set x0 [lindex $xs 0]
  set y0 [lindex $ys 0]
  set step_x [expr {[lindex $xs 1] - $x0}]
  set step_y [expr {[lindex $ys 1] - $y0}]
  set decoder [odb::dbWireDecoder]
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set boxes {}
    foreach pin [$net getITerms] {
      set box [$pin getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    $decoder begin $wire
    set found 0
    while {!$found} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} break
      if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} continue
      lassign [$decoder getPoint] x y
      if {($x - $x0) % $step_x != 0 && ($y - $y0) % $step_y != 0} continue
      foreach box $boxes {
        lassign $box left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
          set found 1
          break
        }
      }
    }
    if {$found} { lappend names [$net getName] }
  }
  return $names
}

proc unrouted_nets {block} {
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  return $unrouted
}

# Only a route that runs at all meets the cuts
if {[unrouted_nets $block] > 0} {
  set cut_names [window_cut_nets $block]
  puts "eco_route: [llength $cut_names] nets with a window cut on a pin, [clear_nets $cut_names] wires cleared"
}

# TRUNK WIRES
# A trunk net whose wire was removed above gets the trunk stage's wire back (flow/trunk), so that
# the ordinary router does not take it below M5 again
set ::env(KUDUS_SCRATCH_WORK) [file join $::env(RESULTS_DIR) trunk]
set ::env(KUDUS_SCRATCH_KEEP_OBSTRUCTED) 1
set ::env(KUDUS_SCRATCH_UNROUTED_ONLY) 1
source $::env(KUDUS_FLOW)/trunk/copy_wires.tcl

set unrouted [unrouted_nets $block]
puts "eco_route: $unrouted nets to route"

# A plain detailed_route on a routed database sweeps every routing window three times before it
# looks at violations (run c10's ECO: 34 min for its first pass over 365 changed nets). The step
# interface runs one pass that routes only the nets without wires, then repair passes that visit
# only the windows with violations, with the costs of the router's own schedule from its fourth
# pass on. Costs: a shape 8, a marker 32.
proc eco_repair_passes {} {
  set passes {}
  foreach {drc marker fixed mode passes_of_row} {
    8 32 16 0 7   16 32 24 0 7   32 32 32 0 7   32 64 80 0 7   64 128 400 0 7
  } {
    for {set offset 0} {$offset > -$passes_of_row} {incr offset -1} {
      lappend passes [list 7 $offset 8 $drc $marker $fixed 0.95 $mode 0]
    }
  }
  return $passes
}

if {$unrouted > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -verbose 1 -single_step_dr
  drt::step_dr 7 0 3 8 0 8 0.95 3 1
  set pass 1
  foreach arguments [eco_repair_passes] {
    if {[drt::detailed_route_num_drvs] == 0} break
    puts "eco_route: pass $pass, [drt::detailed_route_num_drvs] violations"
    drt::step_dr {*}$arguments
    incr pass
  }
  drt::step_end
  set violations [drt::detailed_route_num_drvs]
  puts "eco_route: $violations violations after $pass passes"
  if {$violations > 0} { error "eco_route: $violations routing violations left" }
}
if {![design_is_routed]} { error "eco_route: design has unrouted nets" }
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
