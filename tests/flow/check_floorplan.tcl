set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

proc microns {value} { expr {$value / 1000.0} }

# TARGETS
set utilization_range {0.45 0.55}
set channel_width 10.8      ;# um in front of every macro's pin edge
set keepout 1.08            ;# um between a macro and the nearest row
set hold_buffers_per_input 5
set chain_count 8
set pin_layers {west M4 east M4 north M5 south M5}
set pin_sides {
  toe_* west
  dma_* east
  sgl_* north
  evt_* north
  csr_* north
  reg_clk_phase north
  core_clk south
  core_rst_n south
  reg_rst_n south
  scan_en south
  test_mode south
  scan_in* south
  scan_out* south
}

read_db $::env(KUDUS_CHECK_DB)
source $::env(KUDUS_RULES)/padding.tcl

# FLOORPLAN DATABASE
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(KUDUS_FLOORPLAN_DB)
set block [[$floorplan_db getChip] getBlock]
if {[$block getDbUnitsPerMicron] != 1000} { error "check_floorplan: expected 1000 database units per micron" }
set core [$block getCoreArea]
set die [$block getDieArea]

# Utilization as the outline was sized: macros, cells and their padding over the core
set macro_area 0.0
set cell_area 0.0
set padding_area 0.0
set site_area [expr {[microns [[[lindex [$block getRows] 0] getSite] getWidth]] * [microns [[[lindex [$block getRows] 0] getSite] getHeight]]}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
    if {[$master getName] in $padded_masters} { set padding_area [expr {$padding_area + 2 * $site_area}] }
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {($macro_area + $cell_area + $padding_area) / $core_area}]
puts [format "utilization at floorplan: %.1f%% (macros %.0f, cells %.0f, padding %.0f of %.0f um2)" \
  [expr {100 * $utilization}] $macro_area $cell_area $padding_area $core_area]
lassign $utilization_range low high
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization at floorplan %.1f%% is outside %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
}

set aspect [expr {double([$die dy]) / [$die dx]}]
if {abs($aspect - 1.4) > 0.02} { fail [format "die height is %.3f times its width, not 1.4" $aspect] }

# PLACED DATABASE
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# MACROS
# Pins are on the left edge of every macro master, so R0 faces them west and MY east
proc pin_side {inst} {
  switch [$inst getOrient] {
    R0 { return west }
    MY { return east }
    default { return "" }
  }
}

proc overlaps {a_low a_high b_low b_high} { expr {$a_low < $b_high && $b_low < $a_high} }

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set side [pin_side $inst]
  if {$side eq ""} {
    fail "macro $name is [$inst getOrient]; only R0 and MY keep its pins on the M4 tracks"
    continue
  }
  if {[$box yMin] % 2160} { fail "macro $name at y [microns [$box yMin]] is off the 2.16 um grid" }

  # Place by role
  set south [expr {[$box yMin] == [$core yMin]}]
  set north [expr {[$core yMax] - [$box yMax] < 2160}]
  set east_half [expr {[$box xMin] >= ([$core xMin] + [$core xMax]) / 2}]
  if {$master eq "fakeram_256x128" && [string match *task* $name]} {
    if {!$south} { fail "task macro $name is not on the south edge" }
    if {[$box xMax] > [$core xMin] + 0.6 * [$core dx]} { fail "task macro $name is not in the western part" }
  } elseif {$master eq "fakeregfile_128x64"} {
    if {!$south} { fail "accumulator macro $name is not on the south edge" }
  } else {
    if {!$north || !$east_half} { fail "SGL cache macro $name does not hang from the north edge in the eastern half" }
  }

  # Channel in front of the pins, up to the next macro or the core edge
  if {$side eq "west"} {
    set front_low [expr {[$box xMin] - round($channel_width * 1000)}]
    set front_high [$box xMin]
  } else {
    set front_low [$box xMax]
    set front_high [expr {[$box xMax] + round($channel_width * 1000)}]
  }
  if {$front_low < [$core xMin] || $front_high > [$core xMax]} {
    fail "macro $name faces its pins to the core edge"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[overlaps $front_low $front_high [$other_box xMin] [$other_box xMax]] &&
        [overlaps [$box yMin] [$box yMax] [$other_box yMin] [$other_box yMax]]} {
      fail "macro [$other getName] stands in the channel in front of $name's pins"
    }
  }

  # Room for the hold buffers of every input in the macro's half of the channel
  set inputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr inputs }
  }
  set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer_area [expr {$inputs * $hold_buffers_per_input * [microns [$buffer getWidth]] * [microns [$buffer getHeight]]}]
  set half_channel [expr {($channel_width / 2 - $keepout) * [microns [$box getDY]]}]
  if {$buffer_area > 0.5 * $half_channel} {
    fail [format "macro %s: %d hold buffers need %.0f um2, more than half of its %.0f um2 of channel" \
      $name [expr {$inputs * $hold_buffers_per_input}] $buffer_area $half_channel]
  }
}

# Orientation by role, west to east: facing pairs in the task bank and the accumulators,
# then the tag facing the core ahead of the cache's data pair
proc role_of {inst} {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_128x64"} { return accumulators }
  if {[string match *task* [$inst getName]]} { return task }
  return cache
}
set expected_orientations {task {MY R0 MY R0} accumulators {MY R0} cache {R0 MY R0}}
dict for {role expected} $expected_orientations {
  set members {}
  foreach inst $macros {
    if {[role_of $inst] eq $role} { lappend members [list [[$inst getBBox] xMin] $inst] }
  }
  set orientations {}
  foreach member [lsort -integer -index 0 $members] { lappend orientations [[lindex $member 1] getOrient] }
  if {$orientations ne $expected} { fail "$role macros are oriented $orientations from west to east, expected $expected" }
}

# Keep-out: no row, and once legalized no cell, within the keep-out of a macro
set keepout_dbu [expr {round($keepout * 1000)}]
set legal [expr {[info exists ::env(KUDUS_CHECK_LEGAL)] && $::env(KUDUS_CHECK_LEGAL)}]
foreach inst $macros {
  set box [$inst getBBox]
  set low_x [expr {[$box xMin] - $keepout_dbu + 1}]
  set high_x [expr {[$box xMax] + $keepout_dbu - 1}]
  set low_y [expr {[$box yMin] - $keepout_dbu + 1}]
  set high_y [expr {[$box yMax] + $keepout_dbu - 1}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[overlaps $low_x $high_x [$row_box xMin] [$row_box xMax]] && [overlaps $low_y $high_y [$row_box yMin] [$row_box yMax]]} {
      fail "row [$row getName] lies within the keep-out of [$inst getName]"
      break
    }
  }
  if {!$legal} continue
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} continue
    set cell_box [$cell getBBox]
    if {[overlaps $low_x $high_x [$cell_box xMin] [$cell_box xMax]] && [overlaps $low_y $high_y [$cell_box yMin] [$cell_box yMax]]} {
      fail "cell [$cell getName] lies within the keep-out of [$inst getName]"
      break
    }
  }
}

# PINS
set cache_bottom [$core yMax]
set cache_left [$core xMax]
foreach inst $macros {
  if {[string match *task* [$inst getName]] || [[$inst getMaster] getName] eq "fakeregfile_128x64"} continue
  set cache_bottom [expr {min($cache_bottom, [[$inst getBBox] yMin])}]
  set cache_left [expr {min($cache_left, [[$inst getBBox] xMin])}]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expected ""
  foreach {pattern side} $pin_sides {
    if {[string match $pattern $name]} { set expected $side; break }
  }
  if {$expected eq ""} { fail "port $name has no side in the floorplan"; continue }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} { fail "port $name has [llength $pins] pins"; continue }
  set pin_box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$pin_box getTechLayer] getName]
  if {[$pin_box xMin] == [$die xMin]} {
    set side west
  } elseif {[$pin_box xMax] == [$die xMax]} {
    set side east
  } elseif {[$pin_box yMax] == [$die yMax]} {
    set side north
  } elseif {[$pin_box yMin] == [$die yMin]} {
    set side south
  } else {
    set side inside
  }
  if {$side ne $expected} { fail "port $name is on the $side edge, expected $expected"; continue }
  if {$layer ne [dict get $pin_layers $side]} { fail "port $name is on $layer, expected [dict get $pin_layers $side]" }
  if {$expected eq "east" && [$pin_box yMax] > $cache_bottom} { fail "port $name is not below the SGL cache" }
  if {$expected eq "north" && [$pin_box xMax] > $cache_left} { fail "port $name is not west of the SGL cache" }
}

# ROUTING LAYERS
set tech [$block getTech]
set signal_low [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set signal_high [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
puts "signal routing layers: $signal_low to $signal_high"
if {[$block getMinRoutingLayer] < 1 || $signal_high ne "M7"} {
  fail "signals route on $signal_low to $signal_high, not within M1 to M7"
}
if {$::env(MAX_ROUTING_LAYER) ne "M7"} { fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not M7" }

# SCAN CHAINS
# Repair puts buffers on chain nets and in front of ports, so a chain is followed through them
proc is_buffer {inst} { regexp {^(BUF|HB)} [[$inst getMaster] getName] }

proc scan_fanout {net} {
  set flops {}
  set ports {}
  set queue [list $net]
  set visited [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $visited $net]} continue
    dict set visited $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[is_buffer $inst]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $flops $ports]
}

proc enable_source {net} {
  # Follows the buffer tree of scan_en back to its port
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![is_buffer $driver]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend scan_flops $inst }
}
set seen [dict create]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL"} { fail "no port scan_in\[$chain\]"; continue }
  set net [$scan_in getNet]
  set length 0
  set reached 0
  while {$net ne "NULL"} {
    lassign [scan_fanout $net] next_flops ports
    if {"scan_out\[$chain\]" in $ports} {
      set reached [expr {[llength $next_flops] == 0}]
      break
    }
    if {[llength $next_flops] != 1} {
      if {[llength $next_flops] > 1} { fail "chain $chain forks at net [$net getName]" }
      break
    }
    set next [lindex $next_flops 0]
    if {[dict exists $seen $next]} { fail "chain $chain runs into [$next getName] a second time"; break }
    dict set seen $next $chain
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {!$reached} { fail "chain $chain does not end on scan_out\[$chain\]" }
  lappend lengths $length
}
puts "scan chain lengths: $lengths"
if {[dict size $seen] != [llength $scan_flops]} {
  fail "[expr {[llength $scan_flops] - [dict size $seen]}] of [llength $scan_flops] scan flops are on no chain"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chains are not balanced to within one flop: $lengths"
}
set wrong_enable 0
foreach inst $scan_flops {
  if {[enable_source [[$inst findITerm SE] getNet]] ne "scan_en"} { incr wrong_enable }
}
if {$wrong_enable} { fail "$wrong_enable scan flops take SE from elsewhere than scan_en" }
set flops_left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} { incr flops_left }
}
if {$flops_left} { fail "$flops_left flops are not scan flops" }

# VERDICT
if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: passed"
