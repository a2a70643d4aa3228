set odb $::env(INTEGRATION_ODB)
set instances [expr {[info exists ::env(INTEGRATION_INSTANCES)] ? $::env(INTEGRATION_INSTANCES) : ""}]
read_db $odb
set block [ord::get_db_block]
set micron [$block getDefUnits]

proc microns {value} {
  global micron
  return [format %.3f [expr {double($value) / $micron}]]
}

proc box {rect} {
  return [join [lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {microns $value}] "\t"]
}

# OUTLINE
puts "figure\tdie\t[box [$block getDieArea]]"
puts "figure\tcore\t[box [$block getCoreArea]]"

# MACROS AND NAMED INSTANCES
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts "figure\tmacro\t[$inst getName]\t[$master getName]"
  }
}
foreach name $instances {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "figure\tinstance\t$name\t-"
    continue
  }
  puts "figure\tinstance\t$name\t[[$inst getMaster] getName]\t[box [$inst getBBox]]"
}

# CLOCK PORT OF A CLOCK PIN
# Walks up through clock gates, buffers and inverters, as the stitch does.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return "-"
}

# CHAIN ENDS
# Scan inputs and scan outputs reached from a net through buffers and
# inverters, each with the count of inversions mod 2.
proc chain_ends {net inversion} {
  set ends {}
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
      lappend ends [list port $index $inversion]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend ends [list flop $inst $inversion]
    } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
      lappend ends {*}[chain_ends [[$inst findITerm Y] getNet] $inversion]
    } elseif {[regexp {^(INV|CKINV)} $master] && $pin eq "A"} {
      lappend ends {*}[chain_ends [[$inst findITerm Y] getNet] [expr {!$inversion}]]
    }
  }
  return $ends
}

# SCAN CHAINS
set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend chains $index
  }
}
set chains [lsort -integer $chains]
if {[llength $chains] == 0} {
  puts "figure\terror\tthe database has no scan_in port"
}
set chained {}
foreach index $chains {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set inversion 0
  set flops {}
  set visited {}
  set broken ""
  while {$broken eq ""} {
    if {$net eq "NULL"} {
      set broken "after [llength $flops] flops, a pin on the chain has no net"
      break
    }
    set ends [chain_ends $net $inversion]
    if {[llength $ends] != 1} {
      set broken "after [llength $flops] flops, net [$net getName] reaches [llength $ends] scan inputs or outputs"
      break
    }
    lassign [lindex $ends 0] kind name inversion
    if {$kind eq "port"} {
      if {$name != $index} {
        set broken "ends at scan_out\[$name\] after [llength $flops] flops"
      }
      break
    }
    if {[dict exists $visited $name]} {
      set broken "loops back to [$name getName] after [llength $flops] flops"
      break
    }
    dict set visited $name 1
    lappend flops $name
    set net [[$name findITerm QN] getNet]
    set inversion [expr {!$inversion}]
  }
  if {$broken ne ""} {
    puts "figure\tchain_broken\t$index\t$broken"
    continue
  }
  set clocks [lsort -unique [lmap flop $flops {clock_source [$flop findITerm CLK]}]]
  set masters [lsort -unique [lmap flop $flops {[$flop getMaster] getName}]]
  foreach flop $flops {
    dict set chained [$flop getName] 1
  }
  puts "figure\tchain\t$index\t[join $clocks ,]\t[llength $flops]\t$inversion\t[[lindex $flops 0] getName]\t[[lindex $flops end] getName]\t[join $masters ,]"
}

# FLOPS OF THE BLOCK
# Flops are told by their master names, because the kit's cells carry no
# sequential flag in the database. Latches and clock gates are not flops.
set flops 0
set scan_flops 0
set loose {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {DFF|^SDF} $master]} continue
  incr flops
  if {[string match SDFH* $master]} {
    incr scan_flops
  }
  if {![dict exists $chained [$inst getName]]} {
    lappend loose [$inst getName]
  }
}
puts "figure\tflops\t$flops\t$scan_flops\t[llength $loose]\t[join [lrange [lsort $loose] 0 4] ,]"
puts "figure\tend"
