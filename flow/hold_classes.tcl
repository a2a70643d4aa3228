# HOLD CLASSES
# Hold is repaired to HOLD_SLACK_MARGIN everywhere but on the scan links from
# one flop straight to the next, which are repaired to SCAN_LINK_HOLD_MARGIN.
# The chains are ordered leaf by leaf, so such a link is short and joins
# flops of one leaf or of neighbouring leaves. On the extracted 1.1 candidate
# block the global route estimate was optimistic on hold by up to 12.7 ps on
# such links and by up to 16.4 ps elsewhere, among the endpoints within 50 ps
# of their limit (doc/plan.rst, Parasitic estimate and repair margins). While
# the main repair runs, the links are held out of it by a hold exception of
# the flow session alone, which the second repair removes again before the
# stage writes its constraints.

# The scan inputs fed straight from the output of a flop.
proc scan_links {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend pins [get_pins [$inst getName]/SI]
      }
    }
  }
  return $pins
}

# DELAY CELLS
# The platform bars every *xp* cell, the HB delay cells among them. Hold
# repair may use them: on the trial build's clock tree, the same 2,138 hold
# misses took 1,289 HB4xp67 cells (132 um2) where they took 3,088 BUFx2
# (225 um2). They are freed for the hold passes alone, so that no setup or
# slew repair picks a delay cell.
proc delay_cells_free {} {
  unset_dont_use [get_lib_cells */HB*]
}

proc delay_cells_barred {} {
  set_dont_use [get_lib_cells */HB*]
}

proc hold_links_out {} {
  set ::hold_links [scan_links]
  set_false_path -hold -to $::hold_links
  puts "hold_classes.tcl: [llength $::hold_links] scan links held out of the hold repair at $::env(HOLD_SLACK_MARGIN) ps"
}

proc hold_links_in {} {
  unset_path_exceptions -hold -to $::hold_links
  delay_cells_free
  repair_timing -hold -hold_margin $::env(SCAN_LINK_HOLD_MARGIN) -verbose
  delay_cells_barred
  puts "hold_classes.tcl: scan links repaired to $::env(SCAN_LINK_HOLD_MARGIN) ps"
}
