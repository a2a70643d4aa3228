set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc load {path} {
  if {![file readable $path]} {
    error "$path can't be read"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set ::dbu [$db getDbuPerMicron]
  return [[$db getChip] getBlock]
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc macros_of {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend found $inst
    }
  }
  return $found
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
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
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Scan inputs and scan output ports fed from a net, through buffers and
# inverters, each as a port name or a flop.
proc scan_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[is_buffer $inst] && $pin eq "A"} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# A plain Tcl error leaves openroad with status 0, so the whole check is
# caught, and a check that can't run fails.
proc run_check {} {

  # TARGETS
  # Pairs stand at 16 and 85 um from the core's west edge, and the last one
  # is flush with the north-east corner.
  set utilisation_target 54.0
  set utilisation_window 2.0
  set aspect_target 1.5
  set tolerance 0.1
  set pair_units {{u_ref_ram*} {u_mon_ram*} {u_residual_ram u_product_ram}}
  set pair_x {16.0 85.0 east}
  set channel 14.0
  set halo 2.0
  set top_signal_layer M7
  set supply_layer M9
  set first_stage */meta_q*

  foreach name {FLOORPLAN_ODB PLACED_ODB MACRO_PAIR_X MACRO_CHANNEL MACRO_PLACE_HALO
                MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y MAX_ROUTING_LAYER} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }

  # SETTINGS
  if {$::env(MAX_ROUTING_LAYER) ne $top_signal_layer} {
    fail "signals may reach $::env(MAX_ROUTING_LAYER), not only up to $top_signal_layer"
  }
  foreach name {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
    if {$::env($name) < $halo} {
      fail "$name is $::env($name), below the $halo um halo"
    }
  }
  foreach value $::env(MACRO_PLACE_HALO) {
    if {$value != $halo} {
      fail "MACRO_PLACE_HALO is $::env(MACRO_PLACE_HALO), not $halo um"
    }
  }
  if {$::env(MACRO_CHANNEL) != $channel} {
    fail "MACRO_CHANNEL is $::env(MACRO_CHANNEL), not $channel um"
  }

  # UTILISATION AT FLOORPLAN
  # Cells, taps and macros over the core, before placement adds buffers.
  set block [load $::env(FLOORPLAN_ODB)]
  set core [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilisation [expr {100.0 * $used / $core_area}]
  puts [format "utilisation at floorplan: %.1f%% of a %.1f x %.1f um core" \
    $utilisation [um [$core dx]] [um [$core dy]]]
  if {abs($utilisation - $utilisation_target) > $utilisation_window} {
    fail [format "utilisation %.1f%% is more than %.0f points from %.0f%%" \
      $utilisation $utilisation_window $utilisation_target]
  }

  # OUTLINE
  set block [load $::env(PLACED_ODB)]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set width [um [$core dx]]
  set height [um [$core dy]]
  set top [um [$core yMax]]
  if {abs($width / $height - $aspect_target) > 0.01 * $aspect_target} {
    fail [format "core is %.1f x %.1f um, not 3:2" $width $height]
  }
  if {[$die xMin] > [$core xMin] || [$die yMin] > [$core yMin]
      || [$die xMax] < [$core xMax] || [$die yMax] < [$core yMax]} {
    fail "the core is not inside the die"
  }
  set core_x [um [$core xMin]]
  set core_y [um [$core yMin]]

  # MACRO ROW
  # Each pair's west macro is mirrored and its east macro upright, both flush
  # with the north edge, with the channel between them. Pair positions count
  # from the core's west edge.
  set macros [macros_of $block]
  if {[llength $macros] != 2 * [llength $pair_units]} {
    fail "[llength $macros] macros, not [expr {2 * [llength $pair_units]}]"
  }
  set macro_width [um [[[lindex $macros 0] getMaster] getWidth]]
  set pair_width [expr {2 * $macro_width + $channel}]
  set pair_x [lreplace $pair_x end end [expr {$width - $pair_width}]]
  foreach target $pair_x setting $::env(MACRO_PAIR_X) {
    if {abs($setting - $target) > $tolerance} {
      fail [format "MACRO_PAIR_X has %s where the floorplan has %.2f um" $setting $target]
    }
  }
  foreach patterns $pair_units x $pair_x {
    set members {}
    foreach pattern $patterns {
      set matched {}
      foreach inst $macros {
        regsub {[/.][^/.]+$} [$inst getName] {} wrapper
        if {[string match $pattern $wrapper]} {
          lappend matched $inst
        }
      }
      foreach name [lsort -dictionary [lmap inst $matched {$inst getName}]] {
        lappend members [$block findInst $name]
      }
    }
    if {[llength $members] != 2} {
      fail "pair $patterns has [llength $members] macros"
      continue
    }
    set x [expr {$core_x + $x}]
    set slots [list $x MY [expr {$x + $macro_width + $channel}] R0]
    foreach inst $members {x orient} $slots {
      set name [$inst getName]
      set box [$inst getBBox]
      if {abs([um [$box xMin]] - $x) > $tolerance} {
        fail [format "%s is at x = %.3f um, not %.2f" $name [um [$box xMin]] $x]
      }
      if {abs([um [$box yMax]] - $top) > $tolerance} {
        fail [format "%s ends at y = %.3f um, not at the north edge %.3f" $name [um [$box yMax]] $top]
      }
      if {[$inst getOrient] ne $orient} {
        fail "$name is [$inst getOrient], not $orient"
      }
    }
  }

  # HALOS
  # No row and no cell comes within the halo of a macro.
  set keep_outs {}
  foreach inst $macros {
    set box [$inst getBBox]
    set margin [expr {round($halo * $::dbu) - 1}]
    lappend keep_outs [list [$inst getName] [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  foreach keep_out $keep_outs {
    lassign $keep_out name x0 y0 x1 y1
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        fail "row [$row getName] enters the halo of $name"
        break
      }
    }
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach keep_out $keep_outs {
      lassign $keep_out name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        if {[incr intruders] <= 5} {
          fail "[$inst getName] lies in the halo of $name"
        }
      }
    }
  }
  if {$intruders > 5} {
    fail "[expr {$intruders - 5}] more cells lie in macro halos"
  }

  # PIN SIDES
  # Spans count from the core's south-west corner.
  set macro_bottom [expr {$top - [um [[[lindex $macros 0] getMaster] getHeight]]}]
  lassign $pair_x reference_x monitor_x result_x
  set sides [list \
    {ref_*} west 0 $height \
    {mon_*} south 0 [expr {$width / 2}] \
    {clk mgmt_clk rst_n mgmt_rst_n} north [expr {$reference_x + $pair_width + $halo}] [expr {$monitor_x - $halo}] \
    {pkt_*} north [expr {$monitor_x + $pair_width + $halo}] [expr {$result_x - $halo}] \
    {scan_*} east 0 [expr {$macro_bottom - $halo}]]
  set counted 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
      fail "port $name has no pin"
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
      set elsewhere {}
      foreach pin $pins {
        foreach shape [$pin getBoxes] {
          set shape_layer [[$shape getTechLayer] getName]
          if {$shape_layer ne $supply_layer} {
            dict incr elsewhere $shape_layer
          }
        }
      }
      dict for {shape_layer count} $elsewhere {
        fail "supply pin $name has $count shapes on $shape_layer, not $supply_layer"
      }
      continue
    }
    incr counted
    if {[string index $layer 1] > [string index $top_signal_layer 1]} {
      fail "port $name is on $layer, above $top_signal_layer"
    }
    set x [expr {[um [expr {([$box xMin] + [$box xMax]) / 2}]] - $core_x}]
    set y [expr {[um [expr {([$box yMin] + [$box yMax]) / 2}]] - $core_y}]
    set side ""
    if {[$box xMin] <= [$die xMin]} { set side west; set along $y }
    if {[$box xMax] >= [$die xMax]} { set side east; set along $y }
    if {[$box yMin] <= [$die yMin]} { set side south; set along $x }
    if {[$box yMax] >= [$die yMax]} { set side north; set along $x }
    set expected ""
    foreach {patterns edge from to} $sides {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set expected [list $edge $from $to]
        }
      }
    }
    if {$expected eq ""} {
      fail "port $name has no side in the floorplan"
      continue
    }
    lassign $expected edge from to
    if {$side ne $edge || $along < $from || $along > $to} {
      fail [format "port %s is on the %s edge at %.2f um, not on the %s edge between %.2f and %.2f" \
        $name $side $along $edge $from $to]
    }
  }
  puts "pin sides: $counted signal ports"

  # SCAN CHAINS
  # Each scan input leads through the scan inputs of one clock's flops to its
  # scan output. Every scan flop is on exactly one chain, the mgmt_clk flops on
  # the last, and no chain ends on a synchroniser's first stage.
  set on_chain {}
  set chains 0
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
      set chains [expr {max($chains, $chain + 1)}]
    }
  }
  if {!$chains} {
    fail "no scan input"
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    set flops {}
    set domain ""
    set end ""
    while {$net ne "NULL"} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        fail "chain $chain branches or stops after [llength $flops] flops"
        break
      }
      lassign [lindex $loads 0] kind load
      if {$kind eq "port"} {
        set end $load
        break
      }
      set flop $load
      if {[dict exists $on_chain $flop]} {
        fail "chain $chain meets [$flop getName] a second time"
        break
      }
      dict set on_chain $flop $chain
      lappend flops $flop
      set source [clock_source [$flop findITerm CLK]]
      if {$domain eq ""} {
        set domain $source
      } elseif {$source ne $domain} {
        fail "chain $chain mixes $domain and $source at [$flop getName]"
      }
      set net [[$flop findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$chain\]"} {
      fail "chain $chain ends at '$end', not at scan_out\[$chain\]"
    }
    if {[llength $flops] && [string match $first_stage [[lindex $flops end] getName]]} {
      fail "chain $chain ends on the synchroniser stage [[lindex $flops end] getName]"
    }
    set last_chain [expr {$chain == $chains - 1}]
    if {$last_chain != ($domain eq "mgmt_clk")} {
      fail "chain $chain holds $domain flops"
    }
    puts "chain $chain: [llength $flops] flops on $domain"
  }
  set missing 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain $inst]} {
      if {[incr missing] <= 5} {
        fail "[$inst getName] is on no chain"
      }
    }
  }
  if {$missing > 5} {
    fail "[expr {$missing - 5}] more scan flops are on no chain"
  }
}

if {[catch {run_check} message]} {
  puts "FAIL: the check could not run: $message"
  exit 1
}
if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
