set prepare_block [ord::get_db_block]

# CTS DELAY BUFFERS
set removed 0
foreach inst [$prepare_block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} { lappend loads $iterm }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbNet_destroy $output_net
  incr removed
}
puts "balance: removed $removed delay buffers of the tree builder"

# REGISTER CLOCK GATE
# The divider gate keeps all 320 reg_clk registers (reg_clk is defined on its output), so its
# subtree is three levels deep. Its clock pin moves to the output of the tree's first buffer,
# a level above the other gates, and the balance passes delay it as far as needed.
set divider [$prepare_block findInst u_clock.u_divider_gate.u_icg]
set first_buffer [$prepare_block findInst clkbuf_0_core_clk]
if {$divider eq "NULL" || $first_buffer eq "NULL"} { error "balance: no divider gate or no first tree buffer" }
set divider_clock [$divider findITerm CLK]
$divider_clock disconnect
$divider_clock connect [[$first_buffer findITerm Y] getNet]
