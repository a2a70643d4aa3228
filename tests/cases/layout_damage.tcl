set db [odb::dbDatabase_create]
odb::read_db $db $::env(ODB)
set block [[$db getChip] getBlock]

# ROUTING REMOVED
# The damaged copy keeps no wires, so the figures are estimated from
# placement and the smaller cells need no routing.
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# SLVT BUFFERS
# Every LVT and RVT buffer and inverter off the clock nets takes its SLVT twin.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV)} $name] || ![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin]} continue
  set output [$inst findITerm Y]
  if {[$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} continue
  set master [$db findMaster $twin]
  if {$master ne "NULL"} {
    $inst swapMaster $master
    incr swapped
  }
}
puts "damage: $swapped buffers and inverters swapped to SLVT"

# WEAK LEAVES
# The leaf buffers of the register tree shrink to the smallest delay cell.
set weak [$db findMaster HB1xp67_ASAP7_75t_R]
set shrunk 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*_clk_regs [$inst getName]]} {
    $inst swapMaster $weak
    incr shrunk
  }
}
puts "damage: $shrunk leaf buffers of clk shrunk to HB1xp67"

odb::write_db $db $::env(DAMAGED_ODB)
