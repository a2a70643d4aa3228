# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Followpin rails on M1 and M2 and a mesh on M8 and M9, whose M9 straps are the
# block pins. The rails reach the mesh through narrow M5 straps. Straps that
# run over the rails on M8 would cut the rails of the other net from any stack
# to M9, so every rail gets its stacks on M5 instead. The M5 straps run out to
# the die edge, because the vias of the rails on the core edges stand half
# outside the core.
set strap_offset 1.0
set strap_pitch 5.4

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch $strap_pitch \
  -offset $strap_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 0.8 -spacing 10.0 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing 10.0 -pitch 21.6 -offset 2.0

# ROW ENDS BESIDE MACROS
# The M5 pattern is blocked over each macro and its halo, and can leave a row
# end up to 5 um from the nearest strap of a net. One strap then feeds the
# whole 10 um channel between the macros of a pair, and its segments between
# the M8 straps drop most of the VSS budget. Every row end beside a macro
# therefore gets a strap of each net within 2.7 um, half the pattern's pitch
# for one net. A new strap that comes within 0.5 um of another moves into the
# rows.
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu [lindex $::env(MACRO_PLACE_HALO) 0]]
set pitch [ord::microns_to_dbu $strap_pitch]
set reach [expr {$pitch / 2}]
set inset [ord::microns_to_dbu 0.6]
set clearance [ord::microns_to_dbu 0.5]

set straps {}
foreach net {VSS VDD} phase [list 0 $reach] {
  set x [expr {[$core xMin] + [ord::microns_to_dbu $strap_offset] + $phase}]
  for {} {$x < [$core xMax]} {incr x $pitch} {
    lappend straps $net $x
  }
}

set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
  }
}

proc is_blocked {x blocked} {
  foreach span $blocked {
    if {$x > [lindex $span 0] && $x < [lindex $span 1]} { return 1 }
  }
  return 0
}

proc is_crowded {x straps clearance} {
  foreach {owner taken} $straps {
    if {abs($x - $taken) < $clearance} { return 1 }
  }
  return 0
}

set row_ends {}
foreach span $blocked {
  lassign $span west east
  if {$west > [$core xMin]} { lappend row_ends $west -1 }
  if {$east < [$core xMax]} { lappend row_ends $east 1 }
}

set added {}
foreach {end side} $row_ends {
  foreach net {VSS VDD} {
    set near 0
    foreach {owner x} $straps {
      set distance [expr {($x - $end) * $side}]
      if {$owner eq $net && $distance > 0 && $distance <= $reach && ![is_blocked $x $blocked]} {
        set near 1
      }
    }
    if {$near} { continue }
    set x [expr {$end + $side * $inset}]
    while {[is_crowded $x $straps $clearance]} {
      incr x [expr {$side * $inset}]
    }
    lappend straps $net $x
    lappend added $net $x
  }
}

foreach {net x} $added {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -nets $net -number_of_straps 1 \
    -pitch $strap_pitch -offset [ord::dbu_to_microns [expr {$x - [$core xMin]}]] \
    -extend_to_boundary
}

# CORE VIAS
# Cut pitches keep the V6 and V8 arrays at the spacing that the rule deck
# wants, which the tool's default arrays break. The M5 to M8 stack is held to
# eight rows of cuts at 78 nm, so that its M6 pads stay 600 nm tall under the
# 0.8 um M8 straps, inside the deck's 640 nm limit for M6 width.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# M5 straps over each macro pick up its M4 supply pins and reach the M8 straps.
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" && [$master getName] ni $macro_masters} {
    lappend macro_masters [$master getName]
  }
}

set halo $::env(MACRO_PLACE_HALO)
define_pdn_grid -macro -name macro -cells $macro_masters -voltage_domains CORE \
  -halo [concat $halo $halo]
add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 0.6 -pitch 4.32 -offset 1.0
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
