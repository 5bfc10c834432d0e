# HOLD AT THE PIN
# Each endpoint still short of hold_pin_margin (ps, set by the caller) gets a chain of delay
# buffers in front of its own pin, enough to reach the margin at the fast corner, where its setup
# slack allows it. repair_timing buffers at the driver, which a shared driver can block.
set hold_cell $::env(KUDUS_HOLD_CELL)
set hold_stage_fast 9.0 ;# ps, one BUFx2 at FF, rounded down
set hold_stage_slow 26.0 ;# ps, one BUFx2 at SS, rounded up
set hold_prefix [expr {[info exists ::hold_pin_prefix] ? $::hold_pin_prefix : "hold_pin"}]
set hold_index 0
set hold_skipped 0
# Path ends do not survive a further timing query or a netlist edit, so they are read first
set hold_ends {}
set hold_paths [expr {[info exists ::hold_pin_paths] ? $::hold_pin_paths : 500}]
foreach end [find_timing_paths -path_delay min -group_path_count $hold_paths -endpoint_path_count 1 \
               -slack_max $::hold_pin_margin] {
  lappend hold_ends [list [get_full_name [get_property $end endpoint]] [get_property $end slack]]
}
set hold_endpoints {}
foreach end $hold_ends {
  lassign $end name slack
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    lappend hold_endpoints [list $name $slack 0.0 1]
  } else {
    lappend hold_endpoints [list $name $slack [get_property $pin slack_max] 0]
  }
}

foreach endpoint $hold_endpoints {
  lassign $endpoint name slack setup is_port
  set stages [expr {int(ceil(($::hold_pin_margin - $slack) / $hold_stage_fast))}]
  if {$is_port || $setup < $stages * $hold_stage_slow + 20.0} {
    puts [format "hold_pins: %s at %.1f ps left, %.1f ps of setup slack" $name $slack $setup]
    incr hold_skipped
    continue
  }
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_buffer -buffer_cell $hold_cell -load_pins [list [get_pins $name]] \
      -buffer_name ${hold_prefix}_$hold_index -net_name ${hold_prefix}_net_$hold_index
    incr hold_index
  }
  puts [format "hold_pins: %s at %.1f ps gets %d buffers" $name $slack $stages]
}
puts "hold_pins: $hold_index buffers on [expr {[llength $hold_endpoints] - $hold_skipped}] endpoints, $hold_skipped left"
