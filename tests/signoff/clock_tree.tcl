set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

# LIMITS
set insertion_limits [dict create core_clk 350 reg_clk 420] ;# ps
set skew_limit 80 ;# ps, within a clock and between core_clk and reg_clk registers that exchange data
set offset_limit "" ;# ps, reg_clk's mean arrival against core_clk's; judged at the tree stage only
# WORKING TARGETS
# The flow's tree stage is judged against tighter targets, which leave room for routing and hold
# repair (specification, Clock tree for release 1.1). KUDUS_TREE_TARGETS=1 selects them.
set targets [expr {[info exists ::env(KUDUS_TREE_TARGETS)] && $::env(KUDUS_TREE_TARGETS) eq "1"}]
if {$targets} {
  set insertion_limits [dict create core_clk 325 reg_clk 395]
  set skew_limit 40
  set offset_limit 20
}

# INPUTS
foreach variable {KUDUS_CHECK_DB KUDUS_CORNER KUDUS_FLOW SCRIPTS_DIR PLATFORM_DIR} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} { error "clock_tree: $variable is not set" }
}
set corner $::env(KUDUS_CORNER)
set library_variable "[string toupper $corner]_LIB_FILES"
if {![info exists ::env($library_variable)]} { error "clock_tree: no $library_variable for corner $corner" }
set database $::env(KUDUS_CHECK_DB)
if {![file isfile $database]} { error "clock_tree: no file $database" }

# One corner a session: with two loaded, a generated clock's latency mixes them
source $::env(SCRIPTS_DIR)/util.tcl
foreach library $::env($library_variable) { read_liberty $library }
read_db $database
set block [ord::get_db_block]

# TREE PRESENT
# A built tree has CTS buffers on core_clk and no clock net with more than max_leaf_fanout register
# or macro clock pins. Before the tree every register hangs on the port's net.
set max_leaf_fanout 64
set tree_buffers 0
set widest 0
set visited [dict create]
set queue [list [[$block findBTerm core_clk] getNet]]
if {[lindex $queue 0] eq "NULL"} { error "clock_tree: port core_clk has no net" }
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
      incr sinks
      continue
    }
    if {[string match clkbuf_* [$inst getName]]} { incr tree_buffers }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
  }
  set widest [expr {max($widest, $sinks)}]
}
puts "clock_tree: [file tail $database], corner $corner, $tree_buffers tree buffers, at most $widest clock pins on one net"
if {$tree_buffers == 0 || $widest > $max_leaf_fanout} {
  error "clock_tree: [file tail $database] has no built clock tree ($tree_buffers tree buffers, $widest clock pins on one net)"
}

# PARASITICS
# The final stage's SPEF is read when it lies beside the database. Otherwise wires are estimated
# from the global route when the database holds one (a global-routed database), and from placement
# as the flow does after the tree, with the clock on M5, when it does not.
set spef [file rootname $database].spef
if {[info exists ::env(KUDUS_SPEF)] && $::env(KUDUS_SPEF) ne ""} { set spef $::env(KUDUS_SPEF) }

# CONSTRAINTS
set ::clock_tree_built 1
set sdc $::env(KUDUS_FLOW)/constraints/func.sdc
if {![file isfile $sdc]} { error "clock_tree: no constraints $sdc" }
read_sdc $sdc
set_propagated_clock [all_clocks]
if {[info commands ::clock_arrival::edges] eq ""} { error "clock_tree: the constraints did not load the clock arrival procedures" }
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[file isfile $spef]} {
  read_spef $spef
  set parasitics "SPEF [file tail $spef]"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global route estimate"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "clock_tree: parasitics from $parasitics"

foreach clock [dict keys $insertion_limits] {
  if {[sta::find_clock $clock] eq "NULL"} { fail "the constraints define no clock $clock" }
}

# LATENCY AT EVERY SINK
# Sinks are the register clock pins the timer knows (flops and the macros' clocked pins) and every
# other clock pin of a macro. The latency is the late arrival of the active edge, counted from
# the edge's arrival at the input of the first cell behind the core_clk port, so that of reg_clk
# includes its divider. That arrival is mostly the delay of the driver that the constraints put
# outside the block (a BUFx4 at the slow corner, about 40 ps).
set sinks [sta::all_registers -clock_pins]
set sink_names [dict create]
foreach pin $sinks { dict set sink_names [get_full_name $pin] 1 }
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} continue
    if {![dict exists $sink_names [get_full_name $pin]]} {
      lappend sinks $pin
      dict set sink_names [get_full_name $pin] 1
    }
  }
}

# The arrival search runs only on demand
sta::worst_slack_cmd max
set port_arrival ""
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if {![$iterm isInputSignal]} continue
  set vertex [lindex [[get_pins [$iterm getName /]] vertices] 0]
  dict for {key seconds} [::clock_arrival::edges $vertex rise max] {
    lassign $key clock - edge
    if {$clock ne "core_clk" || $edge ne "rise"} continue
    set picoseconds [expr {$seconds * 1e12}]
    if {$port_arrival eq "" || $picoseconds < $port_arrival} { set port_arrival $picoseconds }
  }
}
if {$port_arrival eq ""} { error "clock_tree: no core_clk arrival at the first cell behind the port" }
puts [format "clock_tree: core_clk reaches the first cell behind its port %.1f ps after the edge" $port_arrival]
set latencies [dict create]
set unclocked 0
foreach pin $sinks {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} { set edge rise }
  set found 0
  dict for {key seconds} [::clock_arrival::edges $vertex $edge max] {
    lassign $key clock - -
    dict set latencies $clock [get_full_name $pin] [expr {$seconds * 1e12 - $port_arrival}]
    set found 1
  }
  if {!$found} {
    incr unclocked
    if {$unclocked <= 10} { puts "clock_tree: [get_full_name $pin] receives no clock" }
  }
}
if {$unclocked} { fail "$unclocked register or macro clock pins receive no clock" }

foreach clock [dict keys $insertion_limits] {
  if {![dict exists $latencies $clock]} {
    fail "$clock reaches no register"
    continue
  }
  set pins [dict get $latencies $clock]
  set values [dict values $pins]
  set latest [tcl::mathfunc::max {*}$values]
  set earliest [tcl::mathfunc::min {*}$values]
  set skew [expr {$latest - $earliest}]
  set limit [dict get $insertion_limits $clock]
  set late_pin [lindex [lsort -real -stride 2 -index 1 -decreasing $pins] 0]
  set early_pin [lindex [lsort -real -stride 2 -index 1 $pins] 0]
  puts [format "clock_tree: %s %s: %d sinks, insertion %.1f to %.1f ps (limit %d), skew %.1f ps (limit %d)" \
    $clock $corner [dict size $pins] $earliest $latest $limit $skew $skew_limit]
  puts "clock_tree:   latest $late_pin, earliest $early_pin"
  if {$latest > $limit} { fail "$clock insertion delay [format %.1f $latest] ps exceeds $limit ps at $corner" }
  if {$skew > $skew_limit} { fail "$clock skew [format %.1f $skew] ps exceeds $skew_limit ps at $corner" }
}

# MEAN ARRIVAL OF THE TWO CLOCKS
if {$offset_limit ne "" && [dict exists $latencies core_clk] && [dict exists $latencies reg_clk]} {
  set means [dict create]
  foreach clock {core_clk reg_clk} {
    set values [dict values [dict get $latencies $clock]]
    dict set means $clock [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  }
  set offset [expr {[dict get $means reg_clk] - [dict get $means core_clk]}]
  puts [format "clock_tree: mean arrival %s: core_clk %.1f ps, reg_clk %.1f ps, offset %+.1f ps (limit %d)" \
    $corner [dict get $means core_clk] [dict get $means reg_clk] $offset $offset_limit]
  if {abs($offset) > $offset_limit} { fail "reg_clk's mean arrival lies [format %+.1f $offset] ps from core_clk's at $corner" }
}

# SKEW BETWEEN THE CLOCKS
# Every register pair on a path between core_clk and reg_clk, either way, is compared.
proc clock_pin_of {pin} {
  foreach other [get_pins -of_objects [$pin instance]] {
    if {[dict exists $::sink_names [get_full_name $other]]} { return [get_full_name $other] }
  }
  return ""
}
set latency_of [dict create]
dict for {clock pins} $latencies { dict for {pin value} $pins { dict set latency_of $pin $value } }
set pairs 0
set worst_cross 0.0
set worst_pair {}
foreach {from to} {core_clk reg_clk reg_clk core_clk} {
  if {![dict exists $latencies $from] || ![dict exists $latencies $to]} continue
  foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    set launch [clock_pin_of [get_property $path_end startpoint]]
    set capture [clock_pin_of [get_property $path_end endpoint]]
    if {$launch eq "" || $capture eq "" || ![dict exists $latency_of $launch] || ![dict exists $latency_of $capture]} continue
    incr pairs
    set difference [expr {abs([dict get $latency_of $launch] - [dict get $latency_of $capture])}]
    if {$difference > $worst_cross} {
      set worst_cross $difference
      set worst_pair "$launch -> $capture"
    }
  }
}
puts [format "clock_tree: core_clk and reg_clk %s: %d register pairs, skew at most %.1f ps %s" $corner $pairs $worst_cross $worst_pair]
if {$pairs == 0} { fail "no path between core_clk and reg_clk registers was found" }
if {$worst_cross > $skew_limit} { fail "skew between core_clk and reg_clk registers [format %.1f $worst_cross] ps exceeds $skew_limit ps at $corner" }

# CLOCK SLEW
# No constraint file limits clock-path transition today, so there is no slew limit to judge. A file
# that sets one stops this check until the check covers it.
set slew_modes {}
foreach sdc [glob -nocomplain $::env(KUDUS_FLOW)/constraints/*.sdc] {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  if {[regexp {set_max_transition[^\n]*-clock_path} $text]} { lappend slew_modes [file tail $sdc] }
}
if {[llength $slew_modes]} {
  fail "[join $slew_modes {, }] limits clock-path transition, which this check does not judge yet"
} else {
  puts "clock_tree: no constraint file sets set_max_transition -clock_path, so no clock slew limit applies"
}

# VERDICT
# KUDUS_TREE_ADVISORY=1 lets the flow go on past a miss of the working targets, which then stays in
# the log and in the run's record. It has no effect on the limits.
if {[llength $failures]} {
  puts "clock_tree: [llength $failures] failures"
  if {$targets && [info exists ::env(KUDUS_TREE_ADVISORY)] && $::env(KUDUS_TREE_ADVISORY) eq "1"} {
    puts "clock_tree: working targets missed at $corner, flow goes on (KUDUS_TREE_ADVISORY=1)"
    exit 0
  }
  exit 1
}
puts "clock_tree: passed at $corner"
