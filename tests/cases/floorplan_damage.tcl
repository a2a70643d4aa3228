set db [odb::dbDatabase_create]
odb::read_db $db $::env(PLACED_ODB)
set block [[$db getChip] getBlock]
set dbu [$db getDbuPerMicron]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]

# MACRO TURNED AND MOVED
set turned [$block findInst [lindex $macros 0]]
$turned setPlacementStatus PLACED
$turned setOrient R0
$turned setPlacementStatus FIRM
set moved [$block findInst [lindex $macros 1]]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 3 * $dbu}] $y
$moved setPlacementStatus FIRM
puts "damage: [$turned getName] turned to R0, [$moved getName] moved 3 um east"

# CHAIN CUT
# The first scan flop of chain 0 takes scan_en in place of its chain input.
set scan_enable [[$block findBTerm scan_en] getNet]
set net [[$block findBTerm {scan_in[0]}] getNet]
foreach iterm [$net getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set net [[[$iterm getInst] findITerm Y] getNet]
  }
}
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
    $iterm connect $scan_enable
    puts "damage: [[$iterm getInst] getName] scan input cut from chain 0"
    break
  }
}

odb::write_db $db $::env(DAMAGED_ODB)
