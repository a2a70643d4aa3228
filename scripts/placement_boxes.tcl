set db [odb::dbDatabase_create]
odb::read_db $db $::env(ODB)
set block [[$db getChip] getBlock]
set out [open $::env(OUT) w]
set die [$block getDieArea]
puts $out "die [$die xMax] [$die yMax]"

# UNIT OF EACH INSTANCE
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set path [split [$inst getName] /]
  set unit [lindex $path 0]
  if {$unit eq "u_array"} {
    set unit [lindex $path 1]
  }
  if {[$master getType] eq "BLOCK"} {
    set unit macro
  }
  set box [$inst getBBox]
  puts $out "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
exit 0
