detailed_placement
global_connect
source $::env(KUDUS_FLOW)/clock/channel_buffers.tcl
source $::env(KUDUS_RULES)/clock_routing.tcl
source $::env(KUDUS_RULES)/padding.tcl
estimate_parasitics -placement
detailed_placement
global_connect
set_propagated_clock [all_clocks]

# DELAY BUFFERS
# The tree builder's delay buffers sit between clock gates and their registers. With the trunk of
# trunk_tree.tcl only they are taken out; with the builder's own trunk prepare_balance.tcl also
# hangs the divider gate from its first buffer.
if {[info exists ::env(KUDUS_TRUNK_DEPTH)]} {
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
  }
} else {
  source $::env(KUDUS_FLOW)/clock/prepare_balance.tcl
}
detailed_placement
global_connect

# SIZING
if {[info exists ::env(KUDUS_SIZING_LEVELS)] && $::env(KUDUS_SIZING_LEVELS) ne ""} {
  source $::env(KUDUS_FLOW)/trials/clock_tree/tree_sizing.tcl
  detailed_placement
  global_connect
}

# The trial ends with the tree, ahead of the scan reorder and repair
write_db $::env(RESULTS_DIR)/4_tree_only.odb
exit 0
