source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(KUDUS_REPORT_DB)

# Once the tree is built the SDC propagates the clocks and counts port budgets from their mean
# arrival at the registers.
if {[llength [get_nets -quiet clknet_*]] > 0} {
  set ::clock_tree_built 1
}
read_sdc $::env(KUDUS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# After global routing the routes give the estimate, before it the placement does.
if {[string match 5_* [file tail $::env(KUDUS_REPORT_DB)]]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# SLACK BY CORNER
foreach name {slow fast} {
  puts "corner $name"
  report_checks -path_delay max -scenes $name -format slack_only -digits 1
  report_checks -path_delay min -scenes $name -format slack_only -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1

# WORST PATHS
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -digits 1

# SIZE
report_design_area
set slvt 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
puts "standard cells $cells, SLVT $slvt ([format %.1f [expr {100.0 * $slvt / $cells}]]%)"
