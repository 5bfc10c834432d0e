# HAND-OFF TIMING VIEW
source $::env(SCRIPTS_DIR)/load.tcl

if {[llength $::env(CORNERS)] != 1} { error "timing_view: one corner a session, not '$::env(CORNERS)'" }
set corner $::env(CORNERS)
set spef $::env(KUDUS_HANDOFF_SPEF)
if {![file isfile $spef]} { error "timing_view: no file $spef" }

# The inputs' driving cell is left out, since write_timing_model would count it into every input
# arc and the integrator's own driver stands there
set source_sdc [file join $::env(KUDUS_FLOW) constraints func.sdc]
set kept {}
set dropped 0
foreach line [split [read [set handle [open $source_sdc]]] \n] {
  if {[string match *set_driving_cell* $line]} { incr dropped; continue }
  lappend kept $line
}
close $handle
if {$dropped != 1} { error "timing_view: expected one set_driving_cell line in $source_sdc, found $dropped" }
set view_sdc handoff_func.sdc
set handle [open [file join $::env(RESULTS_DIR) $view_sdc] w]
puts $handle [join $kept \n]
close $handle

load_design 6_final.odb $view_sdc
read_spef $spef
set_propagated_clock [all_clocks]
# write_timing_model counts source latency into the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner [file join $::env(RESULTS_DIR) $::env(DESIGN_NAME)_$corner.lib]
write_abstract_lef -bloat_occupied_layers [file join $::env(RESULTS_DIR) $::env(DESIGN_NAME).lef]
puts "timing_view: $::env(DESIGN_NAME)_$corner.lib and $::env(DESIGN_NAME).lef written"
