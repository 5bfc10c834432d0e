# EQUAL STAGE DELAY
# Leaf drivers and cluster buffers differ in load, so their registers differ by tens of
# picoseconds. For each level named in KUDUS_SIZING_LEVELS (cluster, then leaf), every cell of that
# level tries the cells of its ladder and keeps the one whose own stage delay best makes up its
# error against a common target. A cell's own delay tracks from SS to FF as the rest of the tree
# does, so both corners are weighed together, FF 1.6 times, since cell delay falls by about that
# factor from SS to FF.
#
# The ladders (KUDUS_SIZING_LADDERS, separated by ':') start at the cell that the tree was built
# with, in SLVT, and go to its LVT twin and to weaker cells in LVT: slower cells whose input
# capacitance is the same or smaller, so that a change does not load the net that feeds the cell
# and its neighbours. Stronger cells did (trial t13: a larger clock gate has 5.9 fF on CLK against
# 2.2 fF, and skew grew); the one exception is a leaf buffer's BUFx16f, for late leaves such as a
# macro's. A cell can therefore mostly only be slowed, and the targets are late quantiles of the
# first round's means (KUDUS_SIZING_QUANTILES).
set sizing_block [ord::get_db_block]
set sizing_threshold 3.0 ;# ps of weighted error left alone
foreach variable {KUDUS_SIZING_LEVELS KUDUS_SIZING_LADDERS KUDUS_SIZING_QUANTILES} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} { error "tree_sizing: $variable is not set" }
}
set sizing_quantiles $::env(KUDUS_SIZING_QUANTILES)
foreach kind $::env(KUDUS_SIZING_LEVELS) {
  if {$kind ni {cluster leaf} || ![dict exists $sizing_quantiles $kind]} { error "tree_sizing: no quantile for level '$kind'" }
}
set ::sizing_weight [dict create slow 1.0 fast 1.6]
set ::sizing_ladders [lmap ladder [split $::env(KUDUS_SIZING_LADDERS) ":"] { string trim $ladder }]
foreach ladder $::sizing_ladders {
  foreach name $ladder {
    if {[[ord::get_db] findMaster $name] eq "NULL"} { error "tree_sizing: no cell $name" }
  }
}

proc sizing_ladder {master} {
  foreach ladder $::sizing_ladders {
    set index [lsearch -exact $ladder $master]
    if {$index >= 0} { return [list $ladder $index] }
  }
  return ""
}

# Late arrival of the rising clock at a pin, in ps, for each corner
proc sizing_arrivals {pin} {
  set found [dict create]
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> corner]} continue
    set arrival [expr {[$path arrival] * 1e12}]
    if {![dict exists $found $corner] || [dict get $found $corner] < $arrival} {
      dict set found $corner $arrival
    }
  }
  $paths finish
  return $found
}

# {cell {corner mean}} over the registers below each cell of the given kind
proc sizing_means {kind} {
  sta::worst_slack_cmd max
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set owners {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver NULL
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
      }
      if {$driver eq "NULL"} break
      lappend owners $driver
      set input NULL
      foreach candidate [$driver getITerms] {
        if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} { set input $candidate }
      }
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
    # owners[0] drives the register, owners[1] feeds that leaf driver
    set owner [lindex $owners [expr {$kind eq "leaf" ? 0 : 1}]]
    if {$owner eq "" || [sizing_ladder [[$owner getMaster] getName]] eq ""} continue
    set key [$owner getName]
    dict for {corner arrival} [sizing_arrivals $pin] {
      if {![info exists sums($key,$corner)]} {
        set sums($key,$corner) 0.0
        set counts($key,$corner) 0
        lappend cells($corner) $key
      }
      set sums($key,$corner) [expr {$sums($key,$corner) + $arrival}]
      incr counts($key,$corner)
    }
  }
  set means [dict create]
  foreach corner [array names cells] {
    foreach cell $cells($corner) {
      dict set means $cell $corner [expr {$sums($cell,$corner) / $counts($cell,$corner)}]
    }
  }
  return $means
}

proc sizing_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { return $iterm }
  }
  error "tree_sizing: [$inst getName] has no clock input"
}

proc sizing_quantile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

foreach kind $::env(KUDUS_SIZING_LEVELS) {
  estimate_parasitics -placement
  set means [sizing_means $kind]
  set target [dict create]
  foreach corner [dict keys $::sizing_weight] {
    set values [lmap cell [dict keys $means] { dict get $means $cell $corner }]
    dict set target $corner [sizing_quantile $values [dict get $sizing_quantiles $kind]]
  }
  puts [format "tree_sizing: %d %s cells, target slow %.1f ps fast %.1f ps" [dict size $means] $kind \
    [dict get $target slow] [dict get $target fast]]
  # Each cell tries every drive of its ladder, one a round, and then takes the one whose own stage
  # delay best makes up its error at both corners
  set trials [dict create]
  set done [dict create]
  set round 0
  while 1 {
    if {$round > 0} {
      estimate_parasitics -placement
      set means [sizing_means $kind]
    }
    set trying 0
    set settled 0
    set worst 0.0
    dict for {cell corners} $means {
      if {[dict exists $done $cell]} continue
      set inst [$sizing_block findInst $cell]
      set master [[$inst getMaster] getName]
      set inputs [sizing_arrivals [get_pins [[sizing_input $inst] getName /]]]
      set stages [dict create]
      dict for {corner weight} $::sizing_weight {
        dict set stages $corner [expr {[dict get $corners $corner] - [dict get $inputs $corner]}]
      }
      if {$round == 0} {
        set error 0.0
        dict for {corner weight} $::sizing_weight {
          set error [expr {$error + $weight * ([dict get $target $corner] - [dict get $corners $corner])}]
        }
        set error [expr {$error / [tcl::mathop::+ {*}[dict values $::sizing_weight]]}]
        set worst [expr {max($worst, abs($error))}]
        if {abs($error) <= $sizing_threshold} {
          dict set done $cell 1
          continue
        }
        # Wanted stage delay for each corner
        set wanted [dict create]
        dict for {corner weight} $::sizing_weight {
          dict set wanted $corner [expr {[dict get $target $corner] - [dict get $inputs $corner]}]
        }
        lassign [sizing_ladder $master] ladder index
        dict set trials $cell [dict create wanted $wanted original $master \
          queue [lsearch -all -inline -not -exact $ladder $master] tried [dict create $master $stages]]
      } else {
        dict set trials $cell tried $master $stages
      }
      set queue [dict get $trials $cell queue]
      if {[llength $queue]} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $queue 0]]
        dict set trials $cell queue [lrange $queue 1 end]
        incr trying
        continue
      }
      set best ""
      set best_cost 0.0
      dict for {candidate candidate_stages} [dict get $trials $cell tried] {
        set cost 0.0
        dict for {corner weight} $::sizing_weight {
          set cost [expr {$cost + $weight * abs([dict get $candidate_stages $corner] - [dict get $trials $cell wanted $corner])}]
        }
        if {$best eq "" || $cost < $best_cost} {
          set best $candidate
          set best_cost $cost
        }
      }
      $inst swapMaster [[ord::get_db] findMaster $best]
      dict set done $cell 1
      if {$best ne [dict get $trials $cell original]} { incr settled }
    }
    if {$round == 0} {
      puts [format "tree_sizing: %s, %d cells off target by more than %.0f ps, largest %.1f ps" $kind \
        [dict size $trials] $sizing_threshold $worst]
    }
    puts "tree_sizing: $kind round $round, $trying cells on trial, $settled settled on a new drive"
    if {$trying == 0} break
    incr round
  }
}


# REGISTER CLOCK OFFSET
# reg_clk's mean arrival must lie within 20 ps of core_clk's at SS and FF. The divider gate, the
# one cell above every reg_clk register alone, tries the cells of KUDUS_DIVIDER_LADDER and keeps
# the one that brings the mean of its registers nearest core_clk's, weighed as above. The trunk
# below it starts early (a register clock trunk of four levels under the divider gate on the
# port's net: 12 to 23 ps at SS on two placements), and the ladder only slows it, by about 7 ps
# at SS and 4 ps at FF at its weakest cell (ICGx2 LVT against ICGx5 SLVT, trial e1).
proc sizing_register_sinks {divider} {
  set sinks {}
  set nets [list [[$divider findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        lappend sinks [$iterm getName /]
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $sinks
}

proc sizing_mean_of {names} {
  set sums [dict create]
  foreach name $names {
    dict for {corner arrival} [sizing_arrivals [get_pins $name]] {
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $arrival}]
    }
  }
  set means [dict create]
  dict for {corner sum} $sums { dict set means $corner [expr {$sum / [llength $names]}] }
  return $means
}

if {[info exists ::env(KUDUS_DIVIDER_LADDER)] && $::env(KUDUS_DIVIDER_LADDER) ne ""} {
  set divider [$sizing_block findInst u_clock.u_divider_gate.u_icg]
  if {$divider eq "NULL"} { error "tree_sizing: no divider gate" }
  set register_sinks [sizing_register_sinks $divider]
  set register_set [dict create]
  foreach name $register_sinks { dict set register_set $name 1 }
  set core_sinks {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set name [$iterm getName /]
    if {![dict exists $register_set $name]} { lappend core_sinks $name }
  }
  if {![llength $register_sinks] || ![llength $core_sinks]} { error "tree_sizing: no registers on one side of the divider gate" }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  # The divider gate's own load on the port's net moves core_clk by a fraction of a picosecond, so
  # core_clk's mean is read once
  set core_means [sizing_mean_of $core_sinks]
  set best ""
  set best_cost 0.0
  foreach name $::env(KUDUS_DIVIDER_LADDER) {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "tree_sizing: no cell $name" }
    $divider swapMaster $master
    # A swap drops the parasitics of the cell's nets, which would read as no wire at all
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set register_means [sizing_mean_of $register_sinks]
    set cost 0.0
    set text {}
    dict for {corner weight} $::sizing_weight {
      set offset [expr {[dict get $register_means $corner] - [dict get $core_means $corner]}]
      set cost [expr {$cost + $weight * abs($offset)}]
      lappend text [format "%s %+.1f ps" $corner $offset]
    }
    puts "tree_sizing: divider gate $name, reg_clk against core_clk [join $text {, }]"
    if {$best eq "" || $cost < $best_cost} {
      set best $name
      set best_cost $cost
    }
  }
  $divider swapMaster [[ord::get_db] findMaster $best]
  estimate_parasitics -placement
  puts "tree_sizing: divider gate $best kept, [llength $register_sinks] registers below it"
}
