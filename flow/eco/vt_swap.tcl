# THRESHOLD SWAPS
# The LVT and SLVT versions of a cell share its footprint and pin shapes, so a swap keeps every
# wire and needs no routing. Setup misses take SLVT on every LVT cell of their worst path, the
# capturing register included. Hold misses take LVT on the SLVT data cell of their fastest path
# that has the most setup slack, one cell a path in each round, while that slack stays above
# swap_setup_room. Launching registers keep their threshold. A setup miss whose path has nothing
# left to swap may delay its capture clock: the leaf driver of the capturing register (a buffer or
# a clock gate copy) and any buffers that feed only its leaf take LVT one at a time, each kept
# only if the design's worst setup slack rises and the leaf's registers keep swap_hold_margin of
# hold with scan_en and test_mode free (shift paths included). On run c12_eco the one miss left
# after routing (u_task.write_data_q[27], -3.5 ps) had every data cell and both registers in SLVT,
# and its capture clock arrived 7.8 ps before the launch clock through five single-load buffers.
#
# An SLVT SDFHx1 needs about 8 ps less setup time at SS (run c12: u_task.write_data_q[27] from
# -10.28 to -2.37 ps at global routing, with every data cell of the path already SLVT). Its faster
# clock-to-output shortens the hold of its own paths, which the hold swaps below see.
set swap_setup_room 30.0 ;# ps
set swap_hold_margin $::env(KUDUS_ECO_HOLD_MARGIN)

# The swap goes through the database, so that the timer links the twin at every corner; a lib cell
# named to replace_cell comes from one corner's library only
proc swap_twin {inst threshold} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_(SL|L)$} $master -> base current] || $current eq $threshold} { return NULL }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_$threshold]
}

proc swap_candidate {pin_name} {
  set sta_pin [get_pins -quiet $pin_name]
  if {$sta_pin eq ""} { return "" }
  set inst [[sta::sta_to_db_pin $sta_pin] getInst]
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} { return "" }
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} { return "" }
  }
  return $inst
}

proc capture_register {pin_name} {
  set sta_pin [get_pins -quiet $pin_name]
  if {$sta_pin eq ""} { return "" }
  set inst [[sta::sta_to_db_pin $sta_pin] getInst]
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} { return "" }
  return $inst
}

proc swap_paths {delay slack_max count} {
  set paths {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 \
                 -slack_max $slack_max] {
    set names {}
    foreach point [get_property $end points] { lappend names [get_full_name [get_property $point pin]] }
    lappend paths [list [get_property $end slack] $names]
  }
  return $paths
}

set swapped_setup 0
for {set round 1} {$round <= 3} {incr round} {
  set changed 0
  foreach path [swap_paths max 0 200] {
    lassign $path slack names
    set insts {}
    foreach name $names {
      set inst [swap_candidate $name]
      if {$inst ne ""} { lappend insts $inst }
    }
    set register [capture_register [lindex $names end]]
    if {$register ne ""} { lappend insts $register }
    foreach inst $insts {
      set twin [swap_twin $inst SL]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      incr changed
    }
  }
  incr swapped_setup $changed
  if {$changed == 0} break
  eco_read_parasitics
}

set swapped_hold 0
for {set round 1} {$round <= 6} {incr round} {
  set changed 0
  foreach path [swap_paths min $swap_hold_margin 2000] {
    lassign $path slack names
    set best ""
    set best_room $swap_setup_room
    foreach name $names {
      set inst [swap_candidate $name]
      if {$inst eq "" || [swap_twin $inst L] eq "NULL"} continue
      set room 1e9
      foreach pin [$inst getITerms] {
        if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
        set room [expr {min($room, [get_property [get_pins [$pin getName]] slack_max])}]
      }
      if {$room > $best_room} {
        set best $inst
        set best_room $room
      }
    }
    if {$best eq ""} continue
    $best swapMaster [swap_twin $best L]
    incr changed
  }
  incr swapped_hold $changed
  if {$changed == 0} break
  eco_read_parasitics
}
# CAPTURE CLOCK
# The cells between the capturing register's leaf net and the first net with more than one load:
# the leaf driver itself (a buffer or a clock gate copy) and any single-load buffer chain above
# it, so each delays the same registers. In the tree of release 1.1 that is the leaf driver alone,
# so a swap moves its whole leaf later and adds no cell.
proc capture_clock_buffers {register} {
  set clock_pin ""
  foreach pin [$register getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} {
      set clock_pin $pin
    }
  }
  if {$clock_pin eq ""} { return {} }
  set leaf [$clock_pin getNet]
  set buffers {}
  set net $leaf
  while {1} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq "" || ![[$driver getMaster] isCoreAutoPlaceable] || [[$driver getMaster] isSequential]} break
    if {![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} break
    lappend buffers $driver
    # The clock input only: a clock gate's enable nets are data
    set input ""
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getMTerm] getName] in {A CLK}} { set input [$pin getNet] }
    }
    if {$input eq "" || [llength [$input getITerms]] != 2} break
    set net $input
  }
  return [list $leaf $buffers]
}

# Worst hold slack at the data pins of a leaf net's registers, with scan_en and test_mode free
proc leaf_hold_slack {leaf} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set worst 1e9
  foreach pin [$leaf getITerms] {
    set inst [$pin getInst]
    if {![[$inst getMaster] isSequential]} continue
    foreach data [$inst getITerms] {
      if {![$data isInputSignal] || [$data getNet] eq "NULL" || [[$data getNet] getSigType] ne "SIGNAL"} continue
      set slack [get_property [get_pins [$data getName]] slack_min]
      if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
  }
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  return $worst
}

set swapped_clock 0
set tried_clock {}
foreach path [swap_paths max 0 20] {
  lassign $path slack names
  set register [capture_register [lindex $names end]]
  if {$register eq "" || [dict exists $tried_clock [$register getName]]} continue
  dict set tried_clock [$register getName] 1
  lassign [capture_clock_buffers $register] leaf buffers
  if {[llength $buffers] == 0} continue
  set endpoint [lindex $names end]
  foreach buffer [lreverse $buffers] {
    set endpoint_slack [get_property [get_pins $endpoint] slack_max]
    if {$endpoint_slack >= 0} break
    set twin [swap_twin $buffer L]
    if {$twin eq "NULL"} continue
    set old_master [$buffer getMaster]
    set old_worst [worst_slack -max]
    $buffer swapMaster $twin
    eco_read_parasitics
    set new_worst [worst_slack -max]
    set hold [leaf_hold_slack $leaf]
    if {$new_worst > $old_worst && $hold >= $swap_hold_margin} {
      incr swapped_clock
      puts "vt_swap: [$buffer getName] to LVT: worst setup [format %.2f $old_worst] -> [format %.2f $new_worst] ps, leaf hold [format %.2f $hold] ps"
    } else {
      $buffer swapMaster $old_master
      eco_read_parasitics
      puts "vt_swap: [$buffer getName] kept: worst setup would be [format %.2f $new_worst] ps, leaf hold [format %.2f $hold] ps"
    }
  }
}
puts "vt_swap: $swapped_setup cells to SLVT for setup, $swapped_hold cells to LVT for hold, $swapped_clock capture clock buffers to LVT"
