# REPAIR AFTER GLOBAL ROUTING
# The flow's own repair here (SKIP_INCREMENTAL_REPAIR) is replaced by one that also mends what
# only the extracted layout showed in run c9: slow clock leaves, resistive nets and hold.
# The legalizer must know the rows before insert_buffer places a cell
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# SLOW CLOCK LEAVES
# Global-route parasitics read clock slews at the far flops about 10% below extraction, so a
# leaf is split at 54 ps at the slow corner, against sign-off's limit of 60 ps at TT.
set ::leaf_slew_limit 54.0
set ::leaf_prefix leaf_slow
source $::env(KUDUS_FLOW)/clock/leaf_split.tcl
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# SLEW AND LOAD
# Global-route parasitics read load slews 10 to 22% below extraction on long resistive nets
# (run c9: _087522_/A at 310 ps here and 379 ps in sign-off), so slew is mended to 80% of the
# limit. scan_en and test_mode are free for this repair, so that their nets meet the slew limit
# with routed wires too (run c9: up to 575 ps at a clock gate's SE pin).
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# TIMING
# The register ports are repaired for hold in both modes (run c10: 33 csr inputs -10.4 ps in shift
# at FF after routing, when only the ECO lowered their delay).
set ::register_ports_sdc $::env(RESULTS_DIR)/4_cts.sdc
source $::env(KUDUS_FLOW)/repair/register_ports.tcl

# Bounded by the number of buffers that it may add: reaching the bound (RSZ-0060, an error) ends
# the repair, not the step, and the pin repair below takes the rest. Past about 3,700 buffers the
# repair stops gaining (run c11 at 8%: total hold slack -569 ps at 3,685 buffers and -565 ps at
# 4,260), so the bound is 4%, about 4,000.
if {[catch {repair_timing_helper -max_buffer_percent 4} message]} {
  puts "repair after global routing: $message"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# LAST HOLD MISSES
# repair_timing leaves a few endpoints short of the margin (run c9: u_combine.length_q[10]/SI at
# -7.8 ps with 745 ps of setup slack). Each gets delay buffers at its own pin.
set ::hold_pin_paths 5000
set ::hold_pin_margin $::env(HOLD_SLACK_MARGIN)
set ::hold_pin_prefix hold_pin
source $::env(KUDUS_FLOW)/repair/hold_pins.tcl
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
