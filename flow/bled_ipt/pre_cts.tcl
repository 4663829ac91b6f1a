# Bank clock pins off the tree builder
# The tree builder would give the eight banks a macro tree of its own and balance it coarsely
# against the registers. We take their clock pins off the clock net here, and after CTS hang
# them on a branch of their own that drives each pin early by the bank's insertion delay.

set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
if { $clock_port eq "NULL" || [$clock_port getNet] eq "NULL" } {
  error "pre_cts: bled_ipt has no connected clk port"
}
set clock_net [$clock_port getNet]

set ::detached_bank_clocks {}
foreach iterm [$clock_net getITerms] {
  if { [[[$iterm getInst] getMaster] isBlock] } {
    lappend ::detached_bank_clocks $iterm
  }
}
foreach iterm $::detached_bank_clocks {
  $iterm disconnect
}
if { [llength $::detached_bank_clocks] != 8 } {
  error "pre_cts: expected 8 bank clock pins on [$clock_net getName], found [llength $::detached_bank_clocks]"
}
puts "Bank clocks: [llength $::detached_bank_clocks] bank clock pins taken off [$clock_net getName] for CTS"
