# The clock trunk nets of a block: clock nets with a load that is neither a register nor a macro
# (a clock gate counts as a load of the trunk), or with no load at all. Same rule as the release
# flow's trunk guides.
proc trunk_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 1
    set loads 0
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      incr loads
      set master [[$pin getInst] getMaster]
      if {[string match ICG* [$master getName]] || !([$master isBlock] || [$master isSequential])} {
        set leaf 0
        break
      }
    }
    if {$leaf && $loads} continue
    lappend nets $net
  }
  return $nets
}
