set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc run_check {} {
  set mode $::env(CHECK_MODE)
  puts "check_flow: $::env(CHECK_ODB) in mode $mode"

  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(CHECK_ODB)
  set block [ord::get_db_block]

  # CONSTRAINTS
  # Any warning while the SDC is read (a name that matches nothing, above all)
  # fails the check.
  if {$mode ne "flow"} {
    set ::env(SIGNOFF_MODE) $mode
  }
  sta::redirect_string_begin
  set status [catch {read_sdc $::env(SDC_FILE)} message]
  set report [sta::redirect_string_end]
  if {$status} {
    fail "the SDC stops: $message"
  }
  foreach line [split $report "\n"] {
    if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
      fail "SDC: $line"
    }
  }

  # ENDPOINTS
  # With scan_en at 1, OpenSTA passes no edge through the clock gates, so the
  # gated registers of shift mode are left to sign-off.
  if {$mode eq "shift"} {
    puts "check_flow: endpoints are not checked in shift mode"
  } else {
    sta::redirect_string_begin
    set status [catch {check_setup -verbose} message]
    set report [sta::redirect_string_end]
    if {$status} {
      fail "check_setup stops: $message"
    }
    foreach line [split [string trim $report] "\n"] {
      if {$line ne ""} {
        fail "check_setup: $line"
      }
    }
  }

  # MACROS
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        fail "macro $name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  if {![llength $macros]} {
    fail "no macro in the design"
  }

  # PLACEMENT
  if {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)} {
    if {[catch {check_placement -verbose} violations]} {
      fail "check_placement: $violations"
    } elseif {[string is integer -strict $violations] && $violations > 0} {
      fail "$violations placement violations"
    }
  }

  # SUPPLIES
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {[incr open] <= 10} {
          fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
  if {$open > 10} {
    fail "[expr {$open - 10}] more supply pins are open"
  }

  # M8 and M9 have no resistance in the platform, which stops the grid check.
  # Until the placement is legal, the grid alone is checked.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  set options -floorplanning
  if {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)} {
    set options {}
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {![llength [$net getBTerms]]} {
      fail "supply [$net getName] has no block pin"
    }
    if {[catch {check_power_grid -net [$net getName] {*}$options} message]} {
      fail "supply [$net getName]: $message"
    }
  }
}

# A plain Tcl error leaves openroad with status 0, so the whole check is
# caught, and a check that can't run fails.
if {[catch {run_check} message]} {
  puts "FAIL: the check could not run: $message"
  exit 1
}

if {$failures} {
  puts "check_flow: $failures failures"
  exit 1
}
puts "check_flow: pass"
