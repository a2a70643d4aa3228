set block [ord::get_db_block]
set west [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set top [[$block getCoreArea] yMax]
set halo [ord::microns_to_dbu [lindex $::env(MACRO_PLACE_HALO) 0]]

# place_macro puts the macro pins on the M4 pitch, so the row is moved down to
# that pitch, and never above the core.
set pitch [[[ord::get_db_tech] findLayer M4] getPitch]

# MACRO PAIRS
# Each pair is one unit's two macros, matched on the wrapper instance. The
# first of a pair goes west and is mirrored, so that both pin edges face the
# channel between them. Pair positions count from the core's west edge.
set pairs {
  {u_ref_ram*}
  {u_mon_ram*}
  {u_residual_ram u_product_ram}
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
if {[llength $macros] != 2 * [llength $pairs]} {
  error "floorplan.tcl: [llength $macros] macros for [llength $pairs] pairs"
}

foreach patterns $pairs offset $::env(MACRO_PAIR_X) {
  set x [expr {$west + $offset}]
  set members {}
  foreach pattern $patterns {
    set matched {}
    foreach inst $macros {
      regsub {[/.][^/.]+$} [$inst getName] {} wrapper
      if {[string match $pattern $wrapper]} {
        lappend matched [$inst getName]
      }
    }
    lappend members {*}[lsort -dictionary $matched]
  }
  if {[llength $members] != 2} {
    error "floorplan.tcl: pair $patterns matches $members"
  }
  lassign $members mirrored upright

  set master [[$block findInst $mirrored] getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set y [ord::dbu_to_microns [expr {($top - [$master getHeight]) / $pitch * $pitch}]]
  place_macro -macro_name $mirrored -location [list $x $y] -orientation MY
  place_macro -macro_name $upright -location [list [expr {$x + $width + $::env(MACRO_CHANNEL)}] $y] \
    -orientation R0
}

# HALOS
foreach inst $macros {
  if {![$inst isFixed]} {
    error "floorplan.tcl: [$inst getName] is not placed"
  }
  odb::dbBox_create $inst $halo $halo $halo $halo
}
