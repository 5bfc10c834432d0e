# HOLD ON THE SHORT BRANCH
# An endpoint that hold_pins.tcl could not buffer at its own pin, because a long path into the same
# pin has no setup slack to give, gets its buffers further up its fastest path. They go in front of
# the input pin nearest the endpoint whose worst setup slack can take them, so that only the paths
# through that pin slow down (run c10 at global route: u_task.write_data_q[27]/D, hold -7.1 ps with
# 4.1 ps of setup slack).
set branch_cell $::env(KUDUS_HOLD_CELL)
set branch_stage_fast 9.0 ;# ps, one BUFx2 at FF, rounded down
set branch_stage_slow 26.0 ;# ps, one BUFx2 at SS, rounded up
set branch_index 0
set left 0

for {set round 1} {$round <= 3} {incr round} {
  # Path points do not survive a netlist edit, so every path is read first
  set branch_paths {}
  foreach end [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
                 -slack_max $::hold_pin_margin] {
    set names {}
    foreach point [get_property $end points] {
      lappend names [get_full_name [get_property $point pin]]
    }
    lappend branch_paths [list [get_full_name [get_property $end endpoint]] [get_property $end slack] $names]
  }
  if {![llength $branch_paths]} break

  set changed 0
  set left 0
  foreach path $branch_paths {
    lassign $path endpoint slack names
    set stages [expr {int(ceil(($::hold_pin_margin - $slack) / $branch_stage_fast))}]
    set need [expr {$stages * $branch_stage_slow + 20.0}]
    set chosen ""
    # From the pin before the endpoint back to the first pin after the launch point
    for {set index [expr {[llength $names] - 2}]} {$index >= 1} {incr index -1} {
      set pin [get_pins -quiet [lindex $names $index]]
      if {$pin eq "" || [get_property $pin direction] ne "input"} continue
      if {[get_property $pin slack_max] >= $need} {
        set chosen $pin
        break
      }
    }
    if {$chosen eq ""} {
      puts [format "hold_branch: %s at %.1f ps, no pin on its fastest path has %.0f ps of setup slack" \
        $endpoint $slack $need]
      incr left
      continue
    }
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_buffer -buffer_cell $branch_cell -load_pins [list $chosen] \
        -buffer_name eco_hold_branch_$branch_index -net_name eco_hold_branch_net_$branch_index
      incr branch_index
    }
    incr changed
    puts [format "hold_branch: %s at %.1f ps gets %d buffers at %s" $endpoint $slack $stages \
      [get_full_name $chosen]]
  }
  if {!$changed} break
}
puts "hold_branch: $branch_index buffers, $left endpoints left below the margin"
