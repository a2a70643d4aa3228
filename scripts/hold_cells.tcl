# Hold cells in a database, by what they drive, and the scan inputs behind
# them with the clock leaves on either side.
read_db $::env(ODB)
set block [ord::get_db_block]

# The resizer names hold cells holdN, inside the hierarchy of their load
# where it has one (u_capture/hold12528).
proc is_hold {inst} {
  return [regexp {(^|/)hold[0-9]+$} [$inst getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc leaf_of {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return -
  }
  return [[$clock getNet] getName]
}

# COUNT BY LOAD
set counts {}
set hold_cells 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr hold_cells
  set net [[$inst findITerm Y] getNet]
  set kind other
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_hold $load]} {
        set kind buffer
      } elseif {[[$load getMaster] isBlock]} {
        set kind macro
      } elseif {[string match SDFH* [[$load getMaster] getName]] && $pin eq "SI"} {
        set kind scan
      } elseif {[string match SDFH* [[$load getMaster] getName]] && $pin eq "D"} {
        set kind data
      }
      if {$kind ne "other"} break
    }
    if {$kind eq "other" && [llength [$net getBTerms]]} {
      set kind port
    }
  }
  dict incr counts $kind
}
puts "hold_cells: $hold_cells hold cells"
foreach kind {scan data buffer macro port other} {
  if {[dict exists $counts $kind]} {
    puts "hold_cells: [dict get $counts $kind] drive $kind"
  }
}

# SCAN INPUTS
# Each scan input with the hold cells in front of it and the leaves of the
# launching and the capturing flop.
set same 0
set changes 0
set report [open $::env(OUT) w]
puts $report "capture\tcells\tlaunch\tcapture_leaf\tlaunch_leaf"
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} continue
  set cells 0
  set driver [driver_of $net]
  while {$driver ne "" && [is_hold [$driver getInst]]} {
    incr cells
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  set launch -
  set launch_leaf -
  if {$driver ne ""} {
    set launch [[$driver getInst] getName]
    set launch_leaf [leaf_of [$driver getInst]]
  }
  set capture_leaf [leaf_of $inst]
  if {!$cells} {
  } elseif {$capture_leaf eq $launch_leaf} {
    incr same
  } else {
    incr changes
  }
  puts $report [join [list [$inst getName] $cells $launch $capture_leaf $launch_leaf] \t]
}
close $report
puts "hold_cells: $same delayed scan inputs on the leaf of the flop before, $changes at a change of leaf or a port"
