# EQUAL STAGE DELAY
# Leaf drivers and cluster buffers differ in load, so their registers differ by tens of
# picoseconds. For each level named in KUDUS_SIZING_LEVELS (cluster, then leaf), every cell of that
# level tries the cells of its ladder and keeps the one whose own stage delay best makes up its
# error against a common target. A cell's own delay tracks from SS to FF as the rest of the tree
# does, so both corners are weighed together, FF 1.6 times, since cell delay falls by about that
# factor from SS to FF.
#
# The ladders (KUDUS_SIZING_LADDERS, separated by ':') are the same drive in SLVT and LVT. Such a
# swap keeps the cell's footprint and, within a few percent, its input capacitance, so that it
# does not load the net that feeds the cell and its neighbours. Ladders of drive strengths did
# (trial t13: a larger clock gate has 5.9 fF on CLK against 2.2 fF, and skew grew). Every tree
# cell starts in SLVT, so a cell can only be slowed, and the targets are late quantiles of the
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

