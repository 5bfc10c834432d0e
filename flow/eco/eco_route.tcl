# ECO ROUTING
# Routes the nets whose wires the ECO removed, and those named in eco_clear_nets.txt, to which the
# stage runner adds the cell of a pin that stopped an earlier try with DRT-1231, and in the last
# try every signal net. Run c9_eco3 stopped 25 minutes in on a scan enable pin that no new cell
# stood near and whose preferred access point had not changed (68 pins changed, all on new cells),
# so clearing around the new cells cannot rule the stop out. Routing every net again from its
# guides ended clean on runs c9_eco and c9_eco2.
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

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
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
