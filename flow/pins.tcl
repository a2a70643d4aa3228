set block [ord::get_db_block]
set core [$block getCoreArea]
set width [ord::dbu_to_microns [$core dx]]
set height [ord::dbu_to_microns [$core dy]]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set macro_width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set macro_height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  }
}
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set pair_width [expr {2 * $macro_width + $::env(MACRO_CHANNEL)}]
lassign $::env(MACRO_PAIR_X) reference_x monitor_x result_x

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  if {![llength $names]} {
    error "pins.tcl: no port matches $patterns"
  }
  return [lsort -dictionary $names]
}

# Ports are spread evenly along a span of one edge, in bit order. Spans count
# from the core's south-west corner. West and east pins are on M4. North and
# south pins are on M7, because the M5 supply straps reach the die edge there.
proc place_span {names side from to} {
  set die [[ord::get_db_block] getDieArea]
  set core [[ord::get_db_block] getCoreArea]
  set die_x [ord::dbu_to_microns [$die xMax]]
  set die_y [ord::dbu_to_microns [$die yMax]]
  set step [expr {double($to - $from) / [llength $names]}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    set x [expr {[ord::dbu_to_microns [$core xMin]] + $position}]
    set y [expr {[ord::dbu_to_microns [$core yMin]] + $position}]
    switch $side {
      west  { set layer M4; set size {0.192 0.024}; set location [list 0 $y] }
      east  { set layer M4; set size {0.192 0.024}; set location [list $die_x $y] }
      south { set layer M7; set size {0.032 0.192}; set location [list $x 0] }
      north { set layer M7; set size {0.032 0.192}; set location [list $x $die_y] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# REFERENCE TAP
# The reference input column runs the full height of the west edge.
place_span [ports_matching {ref_data* ref_valid ref_ready}] west 1.0 [expr {$height - 1.0}]

# MONITOR
place_span [ports_matching {mon_data* mon_valid mon_ready}] south 1.0 [expr {$width / 2}]

# CLOCKS AND RESETS
# The gap between the reference and monitor pairs, inside the halos.
place_span {rst_n clk mgmt_clk mgmt_rst_n} north \
  [expr {$reference_x + $pair_width + $halo}] [expr {$monitor_x - $halo}]

# PACKET PORT
# The gap between the monitor pair and the residual and product pair.
place_span [ports_matching {pkt_in_* pkt_out_*}] north \
  [expr {$monitor_x + $pair_width + $halo}] [expr {$result_x - $halo}]

# SCAN
# The east edge below the macro row and its halo.
place_span [ports_matching {scan_en scan_in* scan_out*}] east \
  4.0 [expr {$height - $macro_height - $halo - 4.0}]
