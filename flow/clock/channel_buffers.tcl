# The tree builder places some buffers in the channels between the task macros. When one net
# feeds buffers in two channels, the global router joins them across the macro row, finds no
# room on M6 there and detours under the row: 456 um of wire and 130 ps at FF on one net of
# run c7. Such buffers move to the mouth of their channel, so that the net above the macros
# reaches each channel with a straight vertical branch.
set channel_block [ord::get_db_block]
set channel_margin 1080 ;# dbu beyond the macro row

# MACROS
set channel_macros {}
foreach inst [$channel_block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend channel_macros [$inst getBBox] }
}

# The channel (row and the macros on both sides) that a point lies in, or ""
proc channel_of {x y macros} {
  set left ""
  set right ""
  foreach box $macros {
    if {$y < [$box yMin] || $y > [$box yMax]} continue
    if {[$box xMax] <= $x && ($left eq "" || [$box xMax] > [$left xMax])} { set left $box }
    if {[$box xMin] >= $x && ($right eq "" || [$box xMin] < [$right xMin])} { set right $box }
  }
  if {$left eq "" || $right eq ""} { return "" }
  return [list $left $right]
}

set channel_moved 0
foreach net [$channel_block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  set channels {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match clkbuf_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set channel [channel_of $x $y $channel_macros]
    if {$channel eq ""} continue
    lappend loads [list $inst $channel]
    if {[lsearch -exact $channels $channel] < 0} { lappend channels $channel }
  }
  if {[llength $channels] < 2} continue

  foreach entry $loads {
    lassign $entry inst channel
    lassign $channel left right
    lassign [$inst getLocation] x y
    # The mouth that faces the core's centre
    set core [$channel_block getCoreArea]
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    if {[$left yMax] < $middle} {
      set mouth [expr {max([$left yMax], [$right yMax]) + $channel_margin}]
    } else {
      set mouth [expr {min([$left yMin], [$right yMin]) - $channel_margin}]
    }
    $inst setLocation $x $mouth
    incr channel_moved
  }
}
puts "channel buffers: $channel_moved tree buffers moved to their channel mouth"
