proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock port behind a clock pin, through clock gates, buffers and inverters.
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
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  error "scan_chains.tcl: [[$iterm getInst] getName] has no clock port"
}

# Scan flops fed from a net, through buffers and inverters.
proc flops_on {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "D"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
      lappend found {*}[flops_on [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# SCAN UNITS
# A unit is a scan flop, or a synchroniser's two stages. The first stage of
# every dpd_sync is meta_q. It goes into the chain directly ahead of its second
# stage, so that it feeds that flop alone and never ends a chain. Returns a
# dictionary from each clock port to its units.
proc scan_units {} {
  set block [ord::get_db_block]
  set domain_of {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set domain_of $inst [clock_source [$inst findITerm CLK]]
    }
  }

  set second_of {}
  foreach inst [dict keys $domain_of] {
    if {![string match */meta_q* [$inst getName]]} continue
    set next [lsort -unique [flops_on [[$inst findITerm QN] getNet]]]
    if {[llength $next] != 1 || [dict get $domain_of $next] ne [dict get $domain_of $inst]} {
      error "scan_chains.tcl: [$inst getName] feeds [llength $next] flops of its domain"
    }
    dict set second_of $inst $next
  }
  set seconds [dict values $second_of]

  set units {}
  dict for {inst domain} $domain_of {
    if {$inst in $seconds} continue
    set unit [list $inst]
    if {[dict exists $second_of $inst]} {
      lappend unit [dict get $second_of $inst]
    }
    dict lappend units $domain $unit
  }
  if {[lsort [dict keys $units]] ne {clk mgmt_clk}} {
    error "scan_chains.tcl: registers on clocks [dict keys $units]"
  }
  return $units
}

# A buffer at a port, placed at the pin: an input's buffer takes the port's
# net and drives a new one, and an output's buffer drives the port from a new
# net. The buffer is returned.
proc port_buffer {bterm} {
  set block [ord::get_db_block]
  set name [regsub -all {[][]} [$bterm getName] _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${name}buffer]
  set net [odb::dbNet_create $block ${name}buffered]
  if {[$bterm getIoType] eq "INPUT"} {
    set outer [$bterm getNet]
    if {$outer eq "NULL"} {
      set outer [odb::dbNet_create $block [$bterm getName]]
      $bterm connect $outer
    }
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $net
  } else {
    $bterm disconnect
    $bterm connect $net
    [$buffer findITerm Y] connect $net
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Each chain starts and ends on a port buffer, made at the first stitch where
# the ports had no load until then. The nets that the chain's scan inputs and
# its scan output buffer left are returned.
proc stitch {chain flops} {
  set block [ord::get_db_block]
  set left {}

  # SCAN INPUT
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net ""
  if {[$port getNet] ne "NULL"} {
    foreach iterm [[$port getNet] getITerms] {
      if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set net [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  if {$net eq ""} {
    set net [[[port_buffer $port] findITerm Y] getNet]
  }

  # CHAIN
  foreach flop $flops {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      lappend left [$si getNet]
      $si disconnect
    }
    $si connect $net
    set net [[$flop findITerm QN] getNet]
  }

  # SCAN OUTPUT
  # The netlist ties the port low. The tie goes once it drives nothing else.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  set driver [driver_of $tie_net]
  if {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set sink [[$driver getInst] findITerm A]
    set tie_net [$sink getNet]
    set driver [driver_of $tie_net]
    lappend left $tie_net
    $sink disconnect
  } else {
    set sink [[port_buffer $port] findITerm A]
  }
  $sink connect $net
  if {$driver ne "" && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $tie_net
    }
  }
  return $left
}

# CHAINS
# The last chain takes the mgmt_clk registers and the others share the clk
# registers evenly. Each domain's units come in chain order. Buffers that fed
# only the scan inputs of an earlier order are removed.
proc stitch_chains {ordered_units} {
  set block [ord::get_db_block]
  set chains [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
  set plan [list clk [expr {$chains - 1}] mgmt_clk 1]

  set left {}
  set chain 0
  foreach {domain count} $plan {
    set ordered [dict get $ordered_units $domain]
    set total [llength $ordered]
    for {set part 0} {$part < $count} {incr part} {
      set first [expr {$part * $total / $count}]
      set last [expr {($part + 1) * $total / $count - 1}]
      set flops [concat {*}[lrange $ordered $first $last]]
      lappend left {*}[stitch $chain $flops]
      puts "scan_chains.tcl: chain $chain on $domain, [llength $flops] flops"
      incr chain
    }
  }

  set removed 0
  set destroyed {}
  foreach net [lsort -unique $left] {
    while {![dict exists $destroyed $net] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set driver [driver_of $net]
      if {$driver eq ""} break
      set inst [$driver getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} break
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      dict set destroyed $net 1
      odb::dbNet_destroy $net
      incr removed
      set net $input
    }
  }
  if {$removed} {
    puts "scan_chains.tcl: $removed buffers on the old scan inputs removed"
  }
}
