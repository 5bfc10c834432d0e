# ROUTED ECO
# Timed on sign-off's extraction of the same layout. Cells already placed stay locked, so only new
# cells move.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# The written SDC may carry an older, wider form of the flow's hold exception into reg_clk
unset_path_exceptions -hold -to [get_clocks reg_clk]
unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
source $::env(KUDUS_FLOW)/hooks/pre_route.tcl

set ::register_ports_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
source $::env(KUDUS_FLOW)/repair/register_ports.tcl

# Each corner reads sign-off's extraction for that corner
set spef $::env(KUDUS_ECO_SPEF)
set fast_spef [file join [file dirname $spef] FF.spef]
foreach file [list $spef $fast_spef] {
  if {![file isfile $file]} { error "ECO: no file $file" }
}
# A threshold swap leaves the timer's worst slack stale (run c10: -1486 ps after 66 swaps, with
# every path report unchanged), so the swaps read the extraction again after each round
proc eco_read_parasitics {} {
  read_spef -corner slow $::eco_spef
  read_spef -corner fast $::eco_fast_spef
}
set ::eco_spef $spef
set ::eco_fast_spef $fast_spef
eco_read_parasitics

proc timing_summary {label} {
  puts "ECO: $label"
  report_worst_slack -max
  report_worst_slack -min
}
timing_summary before

# THRESHOLD SWAPS FIRST
source $::env(KUDUS_FLOW)/eco/vt_swap.tcl
timing_summary "after the threshold swaps"

# CELLS ONLY FOR A MISS
# A new cell means routing again, and the router's first pass sweeps the whole die however few
# nets changed (run c10: 41 min for 365 nets, with 2,137 violations after it). Cells are added
# only when a check still fails after the swaps: setup or hold below zero at either corner, or a
# slew or capacitance limit, read with scan_en and test_mode free as the slew repair does. The
# timer's fanout count crashes on this design (signal 11 in CheckFanouts), so fanout is left to
# sign-off's electrical check.
set eco_misses {}
if {[worst_slack -max] < 0} { lappend eco_misses setup }
if {[worst_slack -min] < 0} { lappend eco_misses hold }
unset_case_analysis [get_ports {scan_en test_mode}]
foreach {label count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]] {
  if {$count > 0} { lappend eco_misses "$label ($count pins)" }
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
if {[llength $eco_misses]} {
  puts "ECO: misses after the swaps: [join $eco_misses {, }]; cells follow"
  source $::env(KUDUS_FLOW)/eco/cell_eco.tcl
} else {
  puts "ECO: no miss after the swaps; no cell added, nothing to route"
  if {$swapped_setup + $swapped_hold + $swapped_clock == 0} {
    # Nothing changed: the stage runner takes the previous round's final files
    puts "ECO: nothing changed"
    set handle [open $::env(RESULTS_DIR)/eco_unchanged w]
    puts $handle "no swap, no cell"
    close $handle
  }
}
orfs_write_db $::env(RESULTS_DIR)/5_2_eco_placed.odb
