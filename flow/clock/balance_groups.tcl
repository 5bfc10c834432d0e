# The tree builder puts the clock gates and the registers on two trees and matches them with
# delay buffers ahead of whole subtrees, which left the gated groups 120 ps apart and the
# latest 90 ps above the insertion limit (run c7). Once those delay buffers are taken out
# (prepare_balance.tcl), each early leaf (the cell that drives register or macro clock pins)
# is delayed at its input up to the latest one. The script runs twice, before and after the
# new buffers are legalized, and the second pass keeps the first one's target.
set balance_block [ord::get_db_block]
set balance_master [[ord::get_db] findMaster $::env(KUDUS_BALANCE_CELL)]
if {$balance_master eq "NULL"} { error "balance: no cell $::env(KUDUS_BALANCE_CELL)" }
set balance_rounds 8
set balance_stage [dict create slow 17.0 fast 10.5] ;# ps, one stage, rounded up
set balance_rounding 0.35 ;# stages, so that no leaf ends more than about half a stage late

# LEAVES
# A leaf is the cell that drives a register's clock pin: a tree buffer, a clock gate or a
# macro's own buffer. Macro clock pins count as registers.
proc balance_head {iterm} {
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} { return [$candidate getInst] }
  }
  return ""
}

proc balance_sinks {} {
  set sinks {}
  foreach pin [sta::all_registers -clock_pins] { lappend sinks [sta::sta_to_db_pin $pin] }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[string match *clk [[$iterm getMTerm] getName]]} { lappend sinks $iterm }
    }
  }
  return $sinks
}

# Late arrival of the rising clock at a pin, in ps, for each corner
proc balance_arrivals {pin} {
  set found [dict create]
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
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

# {leaf {corner ps}}: the latest sink of each leaf
proc balance_groups {} {
  sta::worst_slack_cmd max
  set groups [dict create]
  foreach iterm [balance_sinks] {
    set head [balance_head $iterm]
    if {$head eq ""} continue
    set key [$head getName]
    dict for {corner arrival} [balance_arrivals [get_pins [$iterm getName /]]] {
      if {![dict exists $groups $key $corner] || [dict get $groups $key $corner] < $arrival} {
        dict set groups $key $corner $arrival
      }
    }
  }
  return $groups
}

# BALANCE ROUNDS
# The corners disagree, because wire delay hardly changes between them while cell delay halves.
# Each leaf gets the number of stages that best splits its shortfall at the two corners.
if {![info exists ::kudus_balance_inserted]} { set ::kudus_balance_inserted 0 }
set inserted $::kudus_balance_inserted
for {set round 0} {$round < $balance_rounds} {incr round} {
  estimate_parasitics -placement
  set groups [balance_groups]
  set report ""
  foreach corner [dict keys $balance_stage] {
    set values {}
    dict for {name corners} $groups {
      if {![dict exists $corners $corner]} { error "balance: leaf $name has no arrival at corner $corner" }
      lappend values [dict get $corners $corner]
    }
    set latest [tcl::mathfunc::max {*}$values]
    if {![info exists ::kudus_balance_target($corner)]} { set ::kudus_balance_target($corner) $latest }
    append report [format " %s %.1f to %.1f ps (target %.1f)" $corner [tcl::mathfunc::min {*}$values] \
      $latest $::kudus_balance_target($corner)]
  }
  puts "balance: round $round, [dict size $groups] leaves,$report"

  set changed 0
  dict for {name corners} $groups {
    set shortfall 0.0
    dict for {corner stage_delay} $balance_stage {
      set shortfall [expr {$shortfall + ($::kudus_balance_target($corner) - [dict get $corners $corner]) / $stage_delay}]
    }
    set stages [expr {int($shortfall / [dict size $balance_stage] + $balance_rounding)}]
    if {$stages < 1} continue
    set head [$balance_block findInst $name]
    if {[string match ICG* [[$head getMaster] getName]]} {
      set head_pin [$head findITerm CLK]
    } else {
      set head_pin [$head findITerm A]
    }
    lassign [$head getLocation] x y
    # Straight database edits: insert_buffer took seconds a call here
    for {set stage 0} {$stage < $stages} {incr stage} {
      set buffer [odb::dbInst_create $balance_block $balance_master "clkbal_$inserted"]
      set net [odb::dbNet_create $balance_block "clkbal_${inserted}_net"]
      $net setSigType CLOCK
      set feed [$head_pin getNet]
      $head_pin disconnect
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      $head_pin connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr inserted
    }
    incr changed
  }
  if {$changed == 0} break
}
puts "balance: [expr {$inserted - $::kudus_balance_inserted}] buffers inserted in this pass"
set ::kudus_balance_inserted $inserted
