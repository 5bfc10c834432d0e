# One line for each leaf driver: name, cell, registers, arrival at its input, mean, earliest and
# latest arrival at its registers (ps), and its location (um). One corner a session.
set corner $::env(KUDUS_CORNER)
source $::env(SCRIPTS_DIR)/util.tcl
foreach library $::env([string toupper $corner]_LIB_FILES) { read_liberty $library }
read_db $::env(KUDUS_CHECK_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(KUDUS_FLOW)/constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
sta::worst_slack_cmd max

proc late_arrival {pin} {
  set latest ""
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} { set edge rise }
  dict for {key seconds} [::clock_arrival::edges $vertex $edge max] {
    set value [expr {$seconds * 1e12}]
    if {$latest eq "" || $value > $latest} { set latest $value }
  }
  return $latest
}

set out [open $::env(KUDUS_PROBE_OUT) w]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver NULL
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm; continue }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} { lappend sinks $iterm }
  }
  if {$driver eq "NULL" || ![llength $sinks]} continue
  set inst [$driver getInst]
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set input $iterm }
  }
  set values {}
  foreach sink $sinks {
    set value [late_arrival [$sink getName /]]
    if {$value ne ""} { lappend values $value }
  }
  if {![llength $values]} continue
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  lassign [$inst getLocation] x y
  puts $out [format "%s %s %d %.1f %.1f %.1f %.1f %.1f %.1f" [$inst getName] [[$inst getMaster] getName] \
    [llength $sinks] [late_arrival [$input getName /]] $mean [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $out
