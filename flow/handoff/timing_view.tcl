# HAND-OFF TIMING VIEW
source $::env(SCRIPTS_DIR)/util.tcl

if {[llength $::env(CORNERS)] != 1} { error "timing_view: one corner a session, not '$::env(CORNERS)'" }
set view_corner $::env(CORNERS)
set mode $::env(KUDUS_HANDOFF_MODE)
if {$mode ni {func shift}} { error "timing_view: no view for mode '$mode'" }
set spef $::env(KUDUS_HANDOFF_SPEF)
if {![file isfile $spef]} { error "timing_view: no file $spef" }
set out_dir $::env(RESULTS_DIR)
if {[info exists ::env(KUDUS_HANDOFF_DIR)] && $::env(KUDUS_HANDOFF_DIR) ne ""} { set out_dir $::env(KUDUS_HANDOFF_DIR) }
file mkdir $out_dir

# The inputs' driving cell is left out, since write_timing_model would count it into every input
# arc and the integrator's own driver stands there
set source_sdc [file join $::env(KUDUS_FLOW) constraints $mode.sdc]
set kept {}
set dropped 0
foreach line [split [read [set handle [open $source_sdc]]] \n] {
  if {[string match *set_driving_cell* $line]} { incr dropped; continue }
  lappend kept $line
}
close $handle
if {$dropped != 1} { error "timing_view: expected one set_driving_cell line in $source_sdc, found $dropped" }
set view_sdc [file join $out_dir handoff_$mode.sdc]
set handle [open $view_sdc w]
puts $handle [join $kept \n]
close $handle

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) 6_final.odb]
read_sdc $view_sdc
read_spef $spef

# REGISTER CLOCK
# write_timing_model ties a check or a clock-to-output time only to a clock on a port of the block,
# and drops those of reg_clk, which is defined on the divider gate's output. Without reg_clk,
# core_clk reaches the CSR registers through the same gate, so their arcs come out against the
# core_clk port with the same latency. Only every second core edge clocks them, which the chip
# covers with a multicycle path of 2.
if {$mode eq "func"} {
  delete_generated_clock [get_clocks reg_clk]
}

# TEST MODE
# test_mode is a static pin and gets no arc
if {$mode eq "shift"} {
  set_false_path -from [get_ports test_mode]
}

set_propagated_clock [all_clocks]
# write_timing_model counts source latency into the model
set_clock_latency -source 0 [all_clocks]
set view [file join $out_dir $::env(DESIGN_NAME)[expr {$mode eq "func" ? "" : "_$mode"}]_$view_corner.lib]
write_timing_model -scene $view_corner $view
puts "timing_view: $view written, $mode mode"
