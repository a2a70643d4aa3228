# The platform's clock wire is 51 ohm/um; the tree runs on M5.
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
