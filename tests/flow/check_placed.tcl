set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(KUDUS_CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS
# A get_* that matches nothing only warns, so the warnings of the SDC are collected
set ::sdc_warnings {}
rename sta::sta_warn sta::sta_warn_flow
proc sta::sta_warn {id message} {
  lappend ::sdc_warnings "STA-$id $message"
  sta::sta_warn_flow $id $message
}
read_sdc $::env(KUDUS_SDC)
rename sta::sta_warn {}
rename sta::sta_warn_flow sta::sta_warn

foreach warning $::sdc_warnings {
  if {[string match "*not found*" $warning]} { fail "constraint matches nothing: $warning" }
}

# TIMING CHECKS
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints -no_clock }
foreach line [split $setup_report "\n"] {
  if {[regexp {There (is|are) ([0-9]+) (unconstrained endpoints?|unclocked register)} $line - - count kind]} {
    fail "$count $kind"
  }
}
puts $setup_report

# MACROS
set core [$block getCoreArea]
set grid [[$block getTech] getManufacturingGrid]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name $box]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { fail "macro $name is off the manufacturing grid" }
  if {($y - [$core yMin]) % $row_height} { fail "macro $name is off the row grid" }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [lindex $macros $i] name_a box_a
    lassign [lindex $macros $j] name_b box_b
    if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax]
        && [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
      fail "macros $name_a and $name_b overlap"
    }
  }
}
if {[llength $macros] != 9} { fail "[llength $macros] macros, expected 9" }

# SUPPLY
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
    }
  }
}
if {$unconnected > 10} { fail "[expr {$unconnected - 10}] more supply pins are unconnected" }

# Cells sit on the rails only after detailed placement; before it only the grid's shapes are checked
set grid_args {}
if {![info exists ::env(KUDUS_CHECK_LEGAL)] || !$::env(KUDUS_CHECK_LEGAL)} { set grid_args -floorplanning }
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    fail "no supply net $net"
  } elseif {[catch {check_power_grid -net $net {*}$grid_args} message] || !$message} {
    fail "supply net $net is not connected: $message"
  }
}

# VERDICT
if {[llength $failures]} {
  puts "check_placed: [llength $failures] failures"
  exit 1
}
puts "check_placed: passed"
