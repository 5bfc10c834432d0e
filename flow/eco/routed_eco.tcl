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

# The shift mode launches the register ports at core_clk's mean arrival, which at FF is 29 ps
# before the register domain's clock (run c8: csr_araddr into u_csr.read_word, -12.6 ps in shift,
# met in func). For this repair their minimum input delay is 35 ps lower than the func SDC's, so
# that the func view covers both modes.
set constraints [read [open $::env(RESULTS_DIR)/5_1_grt.sdc]]
if {![regexp {clocks \{reg_clk\}\] -min -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{csr_} \
      $constraints match register_reference]} {
  error "ECO: no reg_clk reference pin for the csr ports in 5_1_grt.sdc"
}
set register_ports [get_ports -filter "direction == input" {csr_* reg_rst_n}]
set_input_delay -35 -clock reg_clk -min -add_delay -reference_pin [get_pins $register_reference] $register_ports

set spef $::env(KUDUS_ECO_SPEF)
if {![file isfile $spef]} { error "ECO: no file $spef" }
read_spef $spef

proc timing_summary {label} {
  puts "ECO: $label"
  report_worst_slack -max
  report_worst_slack -min
}
timing_summary before

# REPAIR
# scan_en and test_mode are free for one round of slew repair, which the flow's constraints hide
# from repair (run c9: 471 ps at the divider gate's SE pin, on the unbuffered test_mode port)
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# CLOCK LEAVES
# A leaf buffer that the channel rule moved to a macro channel's mouth can end far from its
# registers (run c9: clkbuf_leaf_144_core_clk_regs 63 um from its 30 flops, 85 ps of clock slew at
# TT against 60). Such a leaf gets a second buffer of the same cell among its registers.
set leaf_index 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver NULL
  set sinks {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { set driver $pin; continue }
    set master [[$pin getInst] getMaster]
    if {[$master isSequential] || [$master isBlock]} { lappend sinks $pin }
  }
  if {$driver eq "NULL" || [llength $sinks] < 2} continue
  set xs {}
  set ys {}
  foreach pin $sinks {
    lassign [$pin getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lassign [$driver getAvgXY] found driver_x driver_y
  set unit [$block getDbUnitsPerMicron]
  if {max(abs($driver_x - $centre_x), abs($driver_y - $centre_y)) <= 20 * $unit} continue
  insert_buffer -buffer_cell [[[$driver getInst] getMaster] getName] -net [get_nets [$net getName]] \
    -location [list [expr {$centre_x / double($unit)}] [expr {$centre_y / double($unit)}]] \
    -buffer_name eco_leaf_buffer_$leaf_index -net_name eco_leaf_net_$leaf_index
  puts "ECO: [$net getName] gets a leaf buffer among its [llength $sinks] registers"
  incr leaf_index
}

# A leaf whose extracted wire slows the edge at its far flops beyond the clock slew limit gets a
# second buffer of the same cell, driven from the same net as the first, for the half of its flops
# farther from the first; both halves keep the same path from the root. Run c9_eco:
# clknet_leaf_85_core_clk_regs, one BUFx16f for 30 flops with 16 fF of wire (6 fF on its
# neighbours), 19.5 ps at the buffer and 65.2 ps at the far flops at TT against 60; 67.8 ps at the
# slow corner, where no other leaf passes 60.
set leaf_slew_limit 60.0 ;# ps, sign-off's clock slew limit, read here at the slow corner
set split_index 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver NULL
  set sinks {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { set driver $pin; continue }
    set master [[$pin getInst] getMaster]
    if {[$master isSequential] || [$master isBlock]} { lappend sinks $pin }
  }
  if {$driver eq "NULL" || [llength $sinks] < 4} continue
  set driver_inst [$driver getInst]
  if {![string match BUF* [[$driver_inst getMaster] getName]]} continue
  set worst 0.0
  foreach pin $sinks {
    set worst [expr {max($worst, [get_property [get_pins [$pin getName]] slew_max])}]
  }
  if {$worst <= $leaf_slew_limit} continue
  set input NULL
  foreach pin [$driver_inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { set input [$pin getNet] }
  }
  if {$input eq "NULL"} { error "ECO: leaf buffer [$driver_inst getName] has no input net" }
  lassign [$driver getAvgXY] found driver_x driver_y
  set by_distance {}
  foreach pin $sinks {
    lassign [$pin getAvgXY] found x y
    lappend by_distance [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $pin]
  }
  set far [lrange [lsort -integer -index 0 $by_distance] [expr {[llength $sinks] / 2}] end]
  set buffer [odb::dbInst_create $block [$driver_inst getMaster] eco_leaf_split_$split_index]
  set half [odb::dbNet_create $block eco_leaf_split_net_$split_index]
  $half setSigType CLOCK
  set sum_x 0
  set sum_y 0
  foreach entry $far {
    lassign $entry distance x y pin
    $pin disconnect
    $pin connect $half
    incr sum_x $x
    incr sum_y $y
  }
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} { $pin connect $input }
    if {[$pin isOutputSignal]} { $pin connect $half }
  }
  $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  puts [format "ECO: %s reads %.1f ps at its far flops; %d of its %d flops move to a second buffer" \
    [$net getName] $worst [llength $far] [llength $sinks]]
  incr split_index
}

unset_case_analysis [get_ports {scan_en test_mode}]
# Before any edit of a signal net, while each still has its extracted wire
source $::env(KUDUS_FLOW)/eco/load_slew.tcl
source $::env(KUDUS_FLOW)/scan/port_buffers.tcl
repair_design_helper
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $::env(KUDUS_ECO_HOLD_MARGIN) -setup_margin 0 \
  -max_buffer_percent 2 -verbose

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    dict set changed $name $inst
  }
}
puts "ECO: [dict size $changed] cells added or resized"

# PLACEMENT
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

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
puts "ECO: [dict size $touched] nets edited"
global_route -end_incremental -allow_congestion
timing_summary "after placement"

# The clock trunk's guides below M5 move up, and those nets are routed again too
source $::env(KUDUS_FLOW)/clock/trunk_guides.tcl

# ROUTING
# Every signal net is routed again from its guides, the global router's for the edited nets and
# the first run's for the rest. A detailed route that starts from the old wiring stopped three
# times with DRT-1231 on pins of nets that the ECO had not touched (run c9_eco, 21 to 60 minutes
# in, each time on other scan flop pins in the beat FIFO): the router's worker takes such a pin
# where an old wire ends on it and then finds none of its access points inside the worker's box.
# Routing from guides alone took 1 h 38 min on run c9 and ended clean.
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "ECO: wires of $cleared nets removed, guides kept"
orfs_write_db $::env(RESULTS_DIR)/5_2_eco_placed.odb
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -verbose 1 -droute_end_iter 64 -drc_report_iter_step 5
if {![design_is_routed]} { error "ECO: design has unrouted nets" }
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
