source $::env(SCRIPTS_DIR)/load.tcl
load_design [file join .. base [file tail $::env(ECO_START)]] [file join .. base 6_final.sdc]
set block [ord::get_db_block]
set db [ord::get_db]
set start [clock seconds]

proc eco_log {message} {
  puts "eco: $message ([expr {[clock seconds] - $::start}] s)"
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# FILL
# Every free site of the routed base holds a fill cell. They are taken out
# for the placement and put back where no new cell lands.
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    set box [$inst getBBox]
    lappend fill [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [$inst getLocation] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set fill_masters [lsort -unique [lmap entry $fill {lindex $entry 1}]]
eco_log "[llength $fill] fill cells of [llength $fill_masters] masters"
remove_fillers

# The global router follows every edit from here on, so that only the nets
# whose pins change are routed again.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
eco_log "incremental global routing started"

# CHANGE
# Cells, their connections and the register pins that move, as derived from
# the two syntheses.
set cells {}
set connections {}
set moves {}
set change [open $::env(ECO_CHANGE)]
while {[gets $change line] >= 0} {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    cell { lappend cells [lrange $fields 1 2] }
    connect { lappend connections [lrange $fields 1 3] }
    register { lappend moves [lrange $fields 1 3] }
    default { error "eco: unreadable change line '$line'" }
  }
}
close $change
eco_log "[llength $cells] cells to add, [llength $moves] register pins to move"

proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no master $name"
  }
  return $master
}

# Each constant comes from one tie cell, placed among the cells it feeds.
set ties {}
proc resolve {reference} {
  lassign [split $reference :] kind name
  switch $kind {
    net {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        error "eco: no net $name in the routed base"
      }
      return $net
    }
    new {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        lappend ::new_nets $net
      }
      return $net
    }
    tie {
      if {[dict exists $::ties $name]} {
        return [dict get $::ties $name]
      }
      set tie [odb::dbInst_create $::block [find_master $name] eco1_tie_[dict size $::ties]]
      lappend ::new_insts $tie
      set net [odb::dbNet_create $::block [$tie getName]_net]
      lappend ::new_nets $net
      foreach iterm [$tie getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          $iterm connect $net
        }
      }
      dict set ::ties $name $net
      return $net
    }
  }
  error "eco: unknown reference $reference"
}

# NEW CELLS
set new_insts {}
set new_nets {}
foreach cell $cells {
  lassign $cell name master
  lappend new_insts [odb::dbInst_create $block [find_master $master] $name]
}
foreach connection $connections {
  lassign $connection name pin reference
  set iterm [[$block findInst $name] findITerm $pin]
  $iterm connect [resolve $reference]
}

# LOAD ISOLATION
# A base net that gets ECO_ISOLATE_LOADS new loads or more, or that already
# drives ECO_ISOLATE_FANOUT loads, drives its new loads through one new
# buffer. Its driver, held with the base, then sees one load more, and the
# new wire is free for repair. Where such nets kept their new loads, the
# first routed build of the ECO slowed a base path by 49 ps
# (u_link/u_request_sync, 7 new loads on 12) and broke the slew limit on 40
# pins.
set new_loads {}
foreach connection $connections {
  lassign $connection name pin reference
  if {[string match net:* $reference]} {
    dict lappend new_loads [string range $reference 4 end] [list $name $pin]
  }
}
set isolated 0
dict for {name loads} $new_loads {
  set base_loads [expr {[llength [[$block findNet $name] getITerms]] - [llength $loads] - 1}]
  if {[llength $loads] < $::env(ECO_ISOLATE_LOADS) && $base_loads < $::env(ECO_ISOLATE_FANOUT)} {
    continue
  }
  set buffer [odb::dbInst_create $block [find_master $::env(ECO_ISOLATE_BUFFER)] eco1_isolate_$isolated]
  lappend new_insts $buffer
  set net [odb::dbNet_create $block eco1_isolate_${isolated}_net]
  lappend new_nets $net
  [$buffer findITerm A] connect [$block findNet $name]
  [$buffer findITerm Y] connect $net
  foreach load $loads {
    lassign $load inst_name pin
    set iterm [[$block findInst $inst_name] findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
  incr isolated
}
eco_log "$isolated base nets drive their new loads through a buffer"

# REGISTERS
# The old input net of each moved pin is kept to sweep the logic that only
# it fed.
set old_nets {}
set touched_nets {}
foreach move $moves {
  lassign $move name pin reference
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  set net [resolve $reference]
  $iterm connect $net
  lappend old_nets $old
  lappend touched_nets $net
}

# DEAD LOGIC
# A gate whose outputs no longer drive anything is taken out of its nets,
# and then the gates in front of it that fed only it. Nets that lose a load
# and stay are routed again, so that no wire is left at an empty pin.
set dead {}
set lost_loads {}
foreach net $old_nets {
  dict set lost_loads [$net getName] 1
}
set gone {}
set candidates $old_nets
while {[llength $candidates]} {
  set net [lindex $candidates 0]
  set candidates [lrange $candidates 1 end]
  if {[dict exists $gone $net]} {
    continue
  }
  if {[llength [$net getBTerms]]} {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq "NULL"} {
    continue
  }
  set master [[$driver getMaster] getName]
  if {[string match {DFF*} $master] || [string match {SDF*} $master] || [string match {ICG*} $master]
      || [[$driver getMaster] getType] ne "CORE"} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input eq "NULL" || [$input getSigType] ne "SIGNAL"} {
      continue
    }
    $iterm disconnect
    if {$input ne $net} {
      lappend candidates $input
      dict set lost_loads [$input getName] 1
    }
  }
  lappend dead $driver
  dict unset lost_loads [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set gone $net 1
  odb::dbNet_destroy $net
}
eco_log "[llength $new_insts] cells added, [llength $dead] gates dead"

# PLACEMENT
# Each new cell starts at the mean of the cells it connects to. A cell that
# drives a register pin starts at the register, since that wire ends the
# path. The placer later moves only the new cells onto free sites.
set statuses {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
  }
}

set pinned {}
proc spread_new_cells {passes} {
  for {set pass 0} {$pass < $passes} {incr pass} {
    foreach inst $::new_insts {
      if {[lsearch -exact $::pinned $inst] >= 0} {
        continue
      }
      set xs {}
      set ys {}
      set register {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer eq $inst || [lsearch -exact $::dead $peer] >= 0} {
            continue
          }
          set new_peer [expr {[lsearch -exact $::new_insts $peer] >= 0}]
          if {[$iterm getIoType] eq "OUTPUT" && !$new_peer && [[$peer getMaster] isSequential]} {
            set register [location $peer]
          }
          if {$pass > 0 || !$new_peer} {
            lassign [location $peer] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {[llength $register]} {
        $inst setLocation {*}$register
        $inst setPlacementStatus PLACED
      } elseif {[llength $xs]} {
        set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
        set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      }
    }
  }
}
spread_new_cells 4

# FAR LOADS
# A held base net whose new load lies more than ECO_MAX_WIRE from its driver
# gets a buffer at the driver for its new loads, or its isolation buffer is
# moved there. Otherwise the base net carries the long wire, which the repair
# cannot buffer: u_sequencer/forward_init reached 445 ps of slew against the
# 320 ps limit on attempt 8, with one new load about 150 um away.
set far_limit [expr {$::env(ECO_MAX_WIRE) * [$block getDbUnitsPerMicron]}]
set far 0
foreach name [dict keys $new_loads] {
  set net [$block findNet $name]
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $inst
    } elseif {[lsearch -exact $new_insts $inst] >= 0} {
      lappend loads $iterm
    }
  }
  if {$driver eq {} || [lsearch -exact $new_insts $driver] >= 0} {
    continue
  }
  lassign [location $driver] dx dy
  set distance 0
  foreach iterm $loads {
    lassign [location [$iterm getInst]] x y
    set distance [expr {max($distance, abs($x - $dx) + abs($y - $dy))}]
  }
  if {$distance <= $far_limit} {
    continue
  }
  set first [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [string match eco1_isolate_* [$first getName]]} {
    set buffer $first
  } else {
    set buffer [odb::dbInst_create $block [find_master $::env(ECO_ISOLATE_BUFFER)] eco1_far_$far]
    lappend new_insts $buffer
    set far_net [odb::dbNet_create $block eco1_far_${far}_net]
    lappend new_nets $far_net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $far_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $far_net
  }
  $buffer setLocation $dx $dy
  $buffer setPlacementStatus PLACED
  lappend pinned $buffer
  incr far
}
eco_log "$far base nets with a far new load drive it through a buffer at the driver"
spread_new_cells 2

# FREED CELLS
# A dead gate with the master of a new cell, within ECO_REUSE_DISTANCE of
# that cell's place, takes over the new cell's connections. The base then
# keeps the gate where it stands, and the change adds and removes one cell
# fewer. The nearest pairs are taken first.
set reuse_distance [expr {int($::env(ECO_REUSE_DISTANCE) * [$block getDbUnitsPerMicron])}]
set pairs {}
foreach old $dead {
  set master [[$old getMaster] getName]
  lassign [location $old] x y
  foreach new $new_insts {
    if {[[$new getMaster] getName] ne $master} {
      continue
    }
    lassign [location $new] nx ny
    set distance [expr {abs($x - $nx) + abs($y - $ny)}]
    if {$distance <= $reuse_distance} {
      lappend pairs [list $distance $old $new]
    }
  }
}
set reused {}
set taken {}
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair distance old new
  if {[dict exists $taken $old] || [dict exists $taken $new]} {
    continue
  }
  dict set taken $old 1
  dict set taken $new 1
  foreach iterm [$new getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$old findITerm $pin] connect $net
  }
  puts "eco: [$old getName] [[$old getMaster] getName] takes the place of [$new getName], [format %.1f [expr {$distance / 1000.0}]] um away"
  set index [lsearch -exact $new_insts $new]
  set new_insts [lreplace $new_insts $index $index]
  odb::dbInst_destroy $new
  lappend reused $old
}

set removed {}
foreach inst $dead {
  if {[lsearch -exact $reused $inst] >= 0} {
    continue
  }
  set box [$inst getBBox]
  lappend removed [list [$inst getName] [[$inst getMaster] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  odb::dbInst_destroy $inst
}
set dead {}
eco_log "[llength $reused] dead gates reused, [llength $removed] removed, [llength $new_insts] new cells"
foreach entry $removed {
  puts "eco: removed [lindex $entry 0] [lindex $entry 1]"
}

foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
spread_new_cells 4
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name]} {
    $inst setPlacementStatus [dict get $statuses $name]
  }
}
check_placement -verbose
eco_log "new cells placed"

# TIMING
# Only the new cells and the nets at their pins may change. The block is
# estimated from placement with the flow's layer values, and repaired with
# the flow's margins.
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set open_nets {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set open_nets [$net getName] $net
    }
  }
}
set_dont_touch [get_cells -hierarchical *]
set_dont_touch [get_nets -hierarchical *]
foreach inst $new_insts {
  unset_dont_touch [get_cells [$inst getName]]
}
# A net with old loads stays as it is: the resizer cannot buffer in front
# of a held pin (RSZ-3006).
foreach net [dict values $open_nets] {
  set held 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" && [lsearch -exact $new_insts [$iterm getInst]] < 0} {
      set held 1
    }
  }
  if {!$held} {
    unset_dont_touch [get_nets [$net getName]]
  }
}

proc new_paths {what} {
  report_checks -path_delay max -through [get_cells [lmap inst $::new_insts {$inst getName}]] \
    -format end -group_path_count 5
  report_checks -path_delay min -through [get_cells [lmap inst $::new_insts {$inst getName}]] \
    -format end -group_path_count 5
  eco_log "$what: setup WNS [format %.1f [worst_slack -max]] ps, hold WNS [format %.1f [worst_slack -min]] ps"
}
new_paths "before repair"
orfs_write_db $::env(RESULTS_DIR)/6_eco_placed.odb
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "placed"} {
  report_checks -path_delay max -through [get_cells [lmap inst $::new_insts {$inst getName}]] -fields {slew cap fanout} -digits 1
  exit
}

# The resizer's buffer moves in repair_timing connect to held nets
# (ODB-0373), so long new wires are buffered by repair_design, and
# repair_timing only sizes the new cells and swaps them to faster flavours.
set insts_before [llength [$block getInsts]]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -max_wire_length $::env(ECO_MAX_WIRE)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_pin_swap
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)} message]} {
  eco_log "hold repair stopped: $message"
}
foreach inst [$block getInsts] {
  if {![dict exists $statuses [$inst getName]] && [lsearch -exact $new_insts $inst] < 0} {
    lappend new_insts $inst
  }
}
eco_log "repair added [expr {[llength [$block getInsts]] - $insts_before}] cells"
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name]} {
    $inst setPlacementStatus [dict get $statuses $name]
  }
}
check_placement -verbose
estimate_parasitics -placement
new_paths "after repair"
orfs_write_db $::env(RESULTS_DIR)/6_eco_repaired.odb
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "repaired"} {
  report_checks -path_delay max -through [get_cells [lmap inst $::new_insts {$inst getName}]] -fields {slew cap fanout} -digits 1
  exit
}

# ROUTING
# The nets whose pins changed lose their wires and are routed again from the
# guides of the incremental global route. Every other net keeps its wires
# and its guides from the base, so that its pins keep their access points if
# the detailed router takes it up at a marker. A net listed in
# eco/reroute_nets.txt loses its wires too: the router stopped on it with
# DRT-1231 (a pin without an access point) in an earlier attempt.
set routed_again {}
foreach inst [concat $new_insts $reused] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set routed_again [$net getName] $net
    }
  }
}
foreach net $touched_nets {
  dict set routed_again [$net getName] $net
}
foreach name [dict keys $lost_loads] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set routed_again $name $net
  }
}
set listed [open $::env(ECO_REROUTE_NETS)]
foreach name [split [read $listed] "\n"] {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name to route again"
  }
  dict set routed_again $name $net
}
close $listed
foreach net [dict values $routed_again] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# With ECO_ROUTE = all every net loses its wires and is routed again from
# these guides: the base's for untouched nets, the incremental global
# route's for the rest.
if {$::env(ECO_ROUTE) eq "all"} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set routed_again [$net getName] $net
    }
  }
}
eco_log "[dict size $routed_again] nets to route again"
orfs_write_db $::env(RESULTS_DIR)/6_eco_global_route.odb
set fp [open $::env(REPORTS_DIR)/eco_nets.txt w]
puts $fp [join [lsort [dict keys $routed_again]] "\n"]
close $fp

# ECO_ROUTE = none stops before the detailed route, to try the fill alone.
if {$::env(ECO_ROUTE) ne "none"} {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -drc_report_iter_step 1 -save_guide_updates -verbose 1
  eco_log "detailed route done"
  orfs_write_db $::env(RESULTS_DIR)/6_eco_routed.odb
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
}

# FILL
# The base's fill cells go back where they do not overlap a new cell. The
# gaps that remain, beside the new cells and where removed cells stood, are
# filled with the widest fill cells that fit, row by row. The placer's own
# filler_placement would fill the whole block again, since it does not see
# the fill that was put back.
set boxes {}
foreach inst $new_insts {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set gaps {}
set restored 0
foreach entry $fill {
  lassign $entry name master orient origin x0 y0 x1 y1
  set overlap 0
  foreach box $boxes {
    lassign $box a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      set overlap 1
      break
    }
  }
  if {$overlap} {
    lappend gaps [list $x0 $y0 $x1 $y1]
    continue
  }
  set inst [odb::dbInst_create $block [find_master $master] $name]
  $inst setOrient $orient
  $inst setLocation {*}$origin
  $inst setPlacementStatus PLACED
  incr restored
}
foreach entry $removed {
  lappend gaps [lindex $entry 2]
}

# Occupied stretches of each row that holds a gap.
set gap_rows {}
foreach gap $gaps {
  dict set gap_rows [lindex $gap 1] 1
}
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[dict exists $gap_rows [$box yMin]]} {
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set fill_widths {}
foreach master $fill_masters {
  set width [[find_master $master] getWidth]
  if {![dict exists $fill_widths $width]} {
    dict set fill_widths $width $master
  }
}
set widths [lsort -integer -decreasing [dict keys $fill_widths]]
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set added 0
foreach gap $gaps {
  lassign $gap x0 y0 x1 y1
  set free [list [list $x0 $x1]]
  foreach span [dict get $taken $y0] {
    lassign $span a0 a1
    set left {}
    foreach piece $free {
      lassign $piece f0 f1
      if {$a1 <= $f0 || $f1 <= $a0} {
        lappend left $piece
        continue
      }
      if {$f0 < $a0} {
        lappend left [list $f0 $a0]
      }
      if {$a1 < $f1} {
        lappend left [list $a1 $f1]
      }
    }
    set free $left
  }
  foreach piece $free {
    lassign $piece x x_end
    foreach width $widths {
      while {$x + $width <= $x_end} {
        set inst [odb::dbInst_create $block [find_master [dict get $fill_widths $width]] ECO1_FILL_$added]
        $inst setOrient [dict get $row_orient $y0]
        $inst setLocation $x $y0
        $inst setPlacementStatus PLACED
        dict lappend taken $y0 [list $x [expr {$x + $width}]]
        incr added
        incr x $width
      }
    }
  }
}
eco_log "[llength $fill] fill cells, $restored put back, [expr {[llength $fill] - $restored}] under new cells, $added new in the gaps"
# The supplies were held with every other net during the repair.
unset_dont_touch [get_nets -hierarchical *]
unset_dont_touch [get_cells -hierarchical *]
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_eco_filled.odb
check_placement -verbose
orfs_write_db $::env(ECO_OUT)
eco_log "written $::env(ECO_OUT)"
