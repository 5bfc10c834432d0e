set_propagated_clock [all_clocks]

# DELAY BUFFERS
# The tree builder puts delay buffers (delaybuf_*) between clock gates and their registers, even
# with every clock net left out of its build. The trunk of trunk_tree.tcl balances the gates by
# structure, so they are taken out and their loads go back on the gate's own net.
set delay_removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} { lappend loads $iterm }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbNet_destroy $output_net
  incr delay_removed
}
puts "post_cts: $delay_removed delay buffers of the tree builder removed"
detailed_placement
global_connect

# EQUAL STAGE DELAY
# Cluster buffers, then leaf drivers, take the threshold voltage (SLVT or LVT) whose own delay
# best makes up their error at SS and FF together
source $::env(KUDUS_FLOW)/clock/tree_sizing.tcl
detailed_placement

# TRUNK PINS CLEAR OF THE M5 STRAPS
# After the sizing, which may widen a leaf buffer to a BUFx16f. The tree's cells then stay where
# they are (FIRM).
source $::env(KUDUS_FLOW)/clock/strap_clearance.tcl
global_connect

# A trial of the tree ends here, ahead of the scan reorder and the repair
if {[info exists ::env(KUDUS_STOP_AFTER_TREE)] && $::env(KUDUS_STOP_AFTER_TREE)} {
  write_db $::env(RESULTS_DIR)/4_tree_only.odb
  exit 0
}

# SCAN ORDER BY CLOCK LEAF
source $::env(KUDUS_FLOW)/scan/reorder_scan.tcl

# The flow skips its own repair after the tree (SKIP_CTS_REPAIR_TIMING), because the SDC
# must be read again once the tree is built, so that the port budgets count from the
# propagated clock arrivals. OpenSTA cannot replace those delays, so the SDC is read once.
set ::clock_tree_built 1
read_sdc $::env(KUDUS_SDC)

# REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
