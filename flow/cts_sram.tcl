# The platform's clock wire is 51 ohm/um. The router puts the tree's upper
# nets on the clock layers (M4 to M7), which M5 stands for, but leaf nets on
# M2 and M3 like signals, so a long leaf reads low here. cts.tcl keeps leaf
# buffers at their flops for that reason.
set_wire_rc -clock -layer M5

# SRAM CLOCKS
# The tree builder would put the SRAMs on a tree of their own, clocked well
# ahead of the registers. Their clock pins are left out of the tree and hung
# on its leaves in cts.tcl.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend ::sram_clocks $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
}
