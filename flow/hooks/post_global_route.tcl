# REPAIR AFTER GLOBAL ROUTING
# The flow's own repair here (SKIP_INCREMENTAL_REPAIR) is replaced, because its hold repair
# stalled on a few endpoints and went on adding a useless buffer a pass (run c8). This one is
# bounded by the number of buffers that it may add, and reaching the bound (RSZ-0060, an error)
# ends the repair, not the step.
# scan_en and test_mode are free for this repair, so that their nets meet the slew limit with
# routed wires too (run c9: up to 575 ps at a clock gate's SE pin after global routing)
estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design_helper
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
if {[catch {repair_timing_helper -max_buffer_percent 3} message]} {
  puts "repair after global routing: $message"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
