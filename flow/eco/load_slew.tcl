# LOAD SLEW
# repair_design judges a net by its own wire estimate, so it missed nets whose extracted wire is
# resistive (run c9: place7846, a BUFx24 with 108 loads, at 39 ps on its output and 339 ps at its
# far loads at SS). Load pins over 90% of the limit go to new buffers among them, and long wires
# get repeaters every 60 um; 100 um left one 67 um wire at 328.7 ps in run c9_eco.
set slew_cell $::env(KUDUS_PORT_BUFFER)
set slew_margin 0.9
set slew_group 16
set repeater_span_um 60.0

set slew_block [ord::get_db_block]
set slew_unit [$slew_block getDbUnitsPerMicron]

# The limit is tightened for the report only, then set back to the library's default
set library_limit 320
set_max_transition [expr {$slew_margin * $library_limit}] [current_design]
set report_file [file join $::env(REPORTS_DIR) eco_load_slew.rpt]
report_check_types -max_slew -violators -digits 3 > $report_file
set_max_transition $library_limit [current_design]

set lines [split [read [set handle [open $report_file]]] \n]
close $handle
set over {}
foreach line $lines {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line match name]} {
    dict set over $name 1
  }
}
puts "load_slew: [dict size $over] pins over [expr {$slew_margin * $library_limit}] ps"

# Load pins by net; a driver pin over the limit stands for all of its loads
proc slew_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

set slew_nets {}
foreach name [dict keys $over] {
  set iterm [$slew_block findITerm $name]
  if {$iterm eq "NULL"} { continue }
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} { continue }
  if {[$iterm isOutputSignal]} {
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} { dict lappend slew_nets [$net getName] $load }
    }
  } else {
    dict lappend slew_nets [$net getName] $iterm
  }
}

set slew_index 0
set slew_added 0
proc slew_buffer {net_name load_names x y} {
  global slew_cell slew_index slew_unit slew_added
  set buffer eco_slew_buffer_$slew_index
  # One name at a time: a list of database names loses or doubles the escapes of their brackets
  set load_pins {}
  foreach name $load_names {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { error "load_slew: no pin $name" }
    lappend load_pins $pin
  }
  set before [llength [[ord::get_db_block] getInsts]]
  insert_buffer -buffer_cell $slew_cell -net [get_nets $net_name] -load_pins $load_pins \
    -location [list [expr {$x / double($slew_unit)}] [expr {$y / double($slew_unit)}]] \
    -buffer_name $buffer -net_name eco_slew_net_$slew_index
  incr slew_index
  incr slew_added
  # insert_buffer may add a number to the name
  set inst [[ord::get_db_block] findInst $buffer]
  if {$inst eq "NULL"} {
    set matches [get_cells -quiet ${buffer}*]
    if {![llength $matches] || [llength [[ord::get_db_block] getInsts]] != $before + 1} {
      error "load_slew: no buffer inserted on $net_name"
    }
    set inst [[ord::get_db_block] findInst [get_full_name [lindex $matches end]]]
  }
  return $inst
}

dict for {net_name loads} $slew_nets {
  set loads [lsort -unique $loads]
  set net [$slew_block findNet $net_name]
  # The driver: an instance pin or a port
  set driver_xy {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver_xy [slew_location $iterm] }
  }
  if {![llength $driver_xy]} {
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} { set driver_xy [list $x $y] }
    }
  }
  if {![llength $driver_xy]} {
    puts "load_slew: $net_name has no placed driver, left alone"
    continue
  }
  # Groups of neighbouring loads, by x then y
  set located {}
  foreach load $loads {
    lassign [slew_location $load] x y
    lappend located [list $x $y [$load getName]]
  }
  set located [lsort -integer -index 0 [lsort -integer -index 1 $located]]
  set targets {}
  set all_loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr all_loads }
  }
  if {[llength $located] > 1 || $all_loads > 1} {
    for {set i 0} {$i < [llength $located]} {incr i $slew_group} {
      set group [lrange $located $i [expr {$i + $slew_group - 1}]]
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        set sum_x [expr {$sum_x + [lindex $entry 0]}]
        set sum_y [expr {$sum_y + [lindex $entry 1]}]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      set inst [slew_buffer $net_name [lmap entry $group {lindex $entry 2}] $x $y]
      lappend targets [list $x $y [$inst getName]/A]
    }
  } else {
    set targets $located
  }
  # Repeaters from the targets' centre back towards the driver
  set sum_x 0
  set sum_y 0
  foreach entry $targets {
    set sum_x [expr {$sum_x + [lindex $entry 0]}]
    set sum_y [expr {$sum_y + [lindex $entry 1]}]
  }
  set centre_x [expr {$sum_x / [llength $targets]}]
  set centre_y [expr {$sum_y / [llength $targets]}]
  lassign $driver_xy driver_x driver_y
  set span [expr {(abs($centre_x - $driver_x) + abs($centre_y - $driver_y)) / double($slew_unit)}]
  set repeaters [expr {int(ceil($span / $repeater_span_um)) - 1}]
  set pins [lmap entry $targets {lindex $entry 2}]
  for {set k $repeaters} {$k >= 1} {incr k -1} {
    set fraction [expr {double($k) / ($repeaters + 1)}]
    set x [expr {round($driver_x + $fraction * ($centre_x - $driver_x))}]
    set y [expr {round($driver_y + $fraction * ($centre_y - $driver_y))}]
    set inst [slew_buffer $net_name $pins $x $y]
    set pins [list [$inst getName]/A]
  }
  puts "load_slew: $net_name: [llength $loads] loads over, [llength $targets] groups,\
    $repeaters repeaters over [format %.0f $span] um"
}
puts "load_slew: $slew_added buffers added"
