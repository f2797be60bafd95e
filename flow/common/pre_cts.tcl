# SRAM clock pins leave the clock net before the tree is built
#
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of
# the flops. We take their clock pins off and hang them on the register tree afterwards.
# Each pin remembers the flops that shared its net, so that post_cts.tcl can pick a leaf.

set block [ord::get_db_block]
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || !([[$iterm getMTerm] getName] in {clk rclk wclk})} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set flops {}
    foreach sink [$net getITerms] {
      set sink_master [[$sink getInst] getMaster]
      if {![$sink_master isBlock] && [$sink isInputSignal] && [[$sink getMTerm] getName] eq "CLK"
          && [string match SDF* [$sink_master getName]]} {
        lappend flops [[$sink getInst] getName]
      }
    }
    if {![llength $flops]} continue
    lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] $flops]
    $iterm disconnect
  }
}
utl::report "Clock pins of [llength $::memory_clock_pins] SRAM ports held out of the tree"
