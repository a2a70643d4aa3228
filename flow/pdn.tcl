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
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 0.8 -spacing 10.0 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing 10.0 -pitch 21.6 -offset 2.0

# Cut pitches keep the V6 and V8 arrays at the spacing that the rule deck
# wants, which the tool's default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# M5 straps over each macro pick up its M4 supply pins and reach the M8 straps.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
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
add_pdn_connect -grid macro -layers {M5 M8} -cut_pitch 0.114
