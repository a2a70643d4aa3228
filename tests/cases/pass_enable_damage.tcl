set db [odb::dbDatabase_create]
odb::read_db $db $::env(ODB)
set block [[$db getChip] getBlock]

# ROUTING REMOVED
# The damaged copy keeps no wires, so the report estimates every net from
# placement and the new cells need no routing.
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# DELAYED ENABLE
# Eight delay cells go between the vector gate and its enable net.
set gate [$block findInst u_vector_gate/u_cell]
set enable [$gate findITerm ENA]
set net [$enable getNet]
$enable disconnect
lassign [$gate getLocation] x y
set delay [$db findMaster HB4xp67_ASAP7_75t_R]
for {set stage 0} {$stage < 8} {incr stage} {
  set cell [odb::dbInst_create $block $delay damage_delay_$stage]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block damage_delay_net_$stage]
  [$cell findITerm Y] connect $net
}
$enable connect $net
puts "damage: eight delay cells ahead of [$gate getName]/ENA"

# FOREIGN ENABLE
set gate [$block findInst u_array/u_tree_gate/u_cell]
set enable [$gate findITerm ENA]
$enable disconnect
$enable connect [[$block findBTerm scan_en] getNet]
puts "damage: [$gate getName]/ENA taken from scan_en"

# UNGATED FLOP
# The first sequencer flop by name takes the free clock from its gate's input.
set names {}
foreach inst [$block getInsts] {
  if {[string match u_sequencer/* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend names [$inst getName]
  }
}
set flop [$block findInst [lindex [lsort -dictionary $names] 0]]
set clock [$flop findITerm CLK]
$clock disconnect
$clock connect [[[$block findInst u_sequencer_gate/u_cell] findITerm CLK] getNet]
puts "damage: [$flop getName] clocked ahead of u_sequencer_gate"

# ENGINE FLOP ON A POWER GATE
# The first vector-unit flop by name moves to the capture writer's gate, which
# must then be judged as a freeze gate.
set names {}
foreach inst [$block getInsts] {
  if {[string match u_vector/* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend names [$inst getName]
  }
}
set flop [$block findInst [lindex [lsort -dictionary $names] 0]]
set clock [$flop findITerm CLK]
$clock disconnect
$clock connect [[[$block findInst u_capture/u_write_gate/u_cell] findITerm GCLK] getNet]
puts "damage: [$flop getName] clocked by u_capture/u_write_gate"

odb::write_db $db $::env(DAMAGED_ODB)
