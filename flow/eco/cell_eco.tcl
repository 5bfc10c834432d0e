# REPAIR
# scan_en and test_mode are free for one round of slew repair, which the flow's constraints hide
# from repair (run c9: 471 ps at the divider gate's SE pin, on the unbuffered test_mode port)
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# The legalizer must know the rows before insert_buffer places a cell; nothing moves here
detailed_placement

# CLOCK LEAVES
set ::leaf_prefix eco_leaf
source $::env(KUDUS_FLOW)/clock/leaf_buffers.tcl
set ::leaf_slew_limit 60.0 ;# ps, sign-off's clock slew limit, read here at the slow corner
source $::env(KUDUS_FLOW)/clock/leaf_split.tcl

unset_case_analysis [get_ports {scan_en test_mode}]
# Before any edit of a signal net, while each still has its extracted wire
source $::env(KUDUS_FLOW)/eco/load_slew.tcl
source $::env(KUDUS_FLOW)/scan/port_buffers.tcl
repair_design_helper
set_case_analysis 0 [get_ports {scan_en test_mode}]

# SETUP AND HOLD
# Setup misses that only the extraction shows may take buffers and pin swaps as well as sizing.
# Sizing alone left run c12's worst path at -7.02 ps, where a long wire needs a buffer; with
# buffers and pin swaps a probe on the same database reached -0.006 ps (one buffer, one cell
# sized up, four pin swaps), hence the small margin. Gate cloning stays off, as it was not tried
# here. Hold is mended by buffers, with the margin the caller gives.
repair_timing -setup -setup_margin 2 -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $::env(KUDUS_ECO_HOLD_MARGIN) -setup_margin 0 \
  -max_buffer_percent 2 -verbose

# PLACEMENT
# Cells already placed are locked, so only new and resized cells move. Hold misses that the
# repair left get buffers at their own pins once the new cells are legal.
proc eco_changed {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      dict set changed $name $inst
    }
  }
  return $changed
}

proc eco_legalize {before} {
  set changed [eco_changed $before]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

eco_legalize $before
set ::hold_pin_margin $::env(KUDUS_ECO_HOLD_MARGIN)
set ::hold_pin_prefix eco_hold_pin
source $::env(KUDUS_FLOW)/repair/hold_pins.tcl
source $::env(KUDUS_FLOW)/eco/hold_branch.tcl
eco_legalize $before
check_placement
set changed [eco_changed $before]
puts "ECO: [dict size $changed] cells added or resized"

# NETS TO ROUTE AGAIN
# The nets of new and resized cells get new guides
set touched {}
dict for {name inst} $changed {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion
timing_summary "after placement"

# The clock trunk's guides below M5 move up, as before detailed routing, and those nets are routed
# again too
source $::env(KUDUS_FLOW)/hooks/pre_detail_route.tcl
