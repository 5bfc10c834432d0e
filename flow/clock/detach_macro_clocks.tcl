# The tree builder puts macros on a tree of their own and delays the register tree to match
# it. The SRAM and register file clock pins are taken off before the build and hung on the
# register tree afterwards.
set ::kudus_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match *clk [[$iterm getMTerm] getName]]} continue
    lappend ::kudus_macro_clocks [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "macro clocks: [llength $::kudus_macro_clocks] pins taken off the tree build"
