# The tree builder would put the SRAMs on a tree of their own, clocked well
# before the flip-flops. Their clock pins come off the root net here and are
# hung on the register tree once it is built. Hardened blocks stay on the
# root, so that the tree allows for their own insertion delay.
set kept_blocks [env_var_or_empty TREE_BLOCKS]
set block [ord::get_db_block]
set root [[$block findBTerm core_clk] getNet]
set ::sram_clock_pins {}
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $kept_blocks} {
    lappend ::sram_clock_pins [list $inst [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
utl::info FLW 941 "[llength $::sram_clock_pins] SRAM clock pins taken off [$root getName] for the tree"
