source $::env(FLOW_DIR)/scan_chains.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]

# OUTPUT BUFFERS
# The placer leaves an output's port buffer anywhere on the straight line to
# the pin, since that costs no wire. ref_ready's buffer stayed beside its
# register, 81 um from the west edge, and drove the port with 139 ps of slew
# (release 1.0.1 views). Each output buffer goes to its pin, and the wire in
# front of it is buffered like any other.
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} continue
  set buffer [[lindex $iterms 0] getInst]
  set master [$buffer getMaster]
  if {![string match BUF* [$master getName]]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  lassign [$buffer getLocation] old_x old_y
  if {abs($x - $old_x) + abs($y - $old_y) > [ord::microns_to_dbu 10]} {
    $buffer setLocation $x $y
    puts [format "global_place.tcl: %s buffer moved %.1f um to its pin" [$bterm getName] \
      [ord::dbu_to_microns [expr {abs($x - $old_x) + abs($y - $old_y)}]]]
    incr moved
  }
}
puts "global_place.tcl: $moved output buffers moved to their pins"

# SCAN CHAINS
# Units are ordered along strips 3 um high that run east to west, then west
# to east, from the south edge up. The clock-tree stage orders them again by
# clock leaf, once the leaves exist.
set strip [ord::microns_to_dbu 3.0]
set span [$core xMax]
set ordered {}
dict for {domain units} [scan_units] {
  set keyed {}
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    set row [expr {$y / $strip}]
    set along [expr {$row % 2 ? $x : $span - $x}]
    lappend keyed [list [expr {wide($row) * $span * 2 + $along}] $unit]
  }
  dict set ordered $domain [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}
stitch_chains $ordered

# The port buffers of this stage and the chains' ends join the supply nets.
global_connect
