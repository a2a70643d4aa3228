set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

# Pin name to {direction type bounding box in um} of a block or a master,
# counted from the lower-left corner of the outline.
proc pin_record {term box origin} {
  lassign $origin x y
  set record [list [$term getIoType] [$term getSigType]]
  foreach value [list [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] \
                   [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]] {
    lappend record [ord::dbu_to_microns $value]
  }
  return $record
}

proc block_pins {block} {
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    dict set pins [$bterm getName] [pin_record $bterm [$bterm getBBox] [list [$die xMin] [$die yMin]]]
  }
  return $pins
}

proc master_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    dict set pins [$mterm getName] [pin_record $mterm [$mterm getBBox] {0 0}]
  }
  return $pins
}

# Pin name to direction of a Liberty cell, bus bits one by one.
proc liberty_pins {cell} {
  set pins {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      set bits [$port member_iterator]
      while {[$bits has_next]} {
        set bit [$bits next]
        dict set pins [$bit name] [sta::liberty_port_direction $bit]
      }
      $bits finish
    } else {
      dict set pins [$port name] [sta::liberty_port_direction $port]
    }
  }
  $ports finish
  return $pins
}

proc run_check {} {
  set root [file dirname [file dirname [file normalize [info script]]]]
  set design wacke_dpd
  if {[info exists ::env(DESIGN_NAME)]} {
    set design $::env(DESIGN_NAME)
  }
  set views_dir $root/build/views
  if {[info exists ::env(VIEWS_DIR)]} {
    set views_dir $::env(VIEWS_DIR)
  }
  set odb_file $root/build/flow/results/asap7/wacke_dpd/base/6_final.odb
  if {[info exists ::env(VIEWS_ODB)]} {
    set odb_file $::env(VIEWS_ODB)
  }
  puts "check_views: $views_dir against $odb_file"

  # FILES
  set files {}
  set libraries [list ${design}_ss_early ${design}_ss_late ${design}_ff_early ${design}_ff_late]
  foreach name [list $design.lef $design.v {*}[lmap library $libraries { string cat $library .lib }] \
                  ${design}_ss.spef ${design}_ff.spef ${design}_func.sdc ${design}_shift.sdc] {
    lappend files $views_dir/$name
  }
  if {[info exists ::env(VIEWS_GDS)]} {
    lappend files $::env(VIEWS_GDS)
  }
  foreach path $files {
    if {![file exists $path]} {
      fail "[file tail $path] is missing"
    } elseif {[file size $path] == 0} {
      fail "[file tail $path] is empty"
    }
  }

  # LEF AGAINST THE DATABASE
  read_db $odb_file
  set block [ord::get_db_block]
  read_lef -library $views_dir/$design.lef
  set master NULL
  foreach library [[ord::get_db] getLibs] {
    if {[$library findMaster $design] ne "NULL"} {
      set master [$library findMaster $design]
    }
  }
  if {$master eq "NULL"} {
    fail "the LEF has no macro $design"
    return
  }

  set die [$block getDieArea]
  set block_size [list [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
  set lef_size [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
  if {$lef_size ne $block_size} {
    fail "LEF size [join $lef_size { x }] um, database [join $block_size { x }] um"
  }

  set block_pins [block_pins $block]
  set lef_pins [master_pins $master]
  dict for {name pin} $block_pins {
    if {![dict exists $lef_pins $name]} {
      fail "pin $name of the database is missing from the LEF"
    } elseif {[dict get $lef_pins $name] ne $pin} {
      fail "LEF pin $name is [dict get $lef_pins $name], database $pin"
    }
  }
  foreach name [dict keys $lef_pins] {
    if {![dict exists $block_pins $name]} {
      fail "LEF pin $name is not in the database"
    }
  }

  # LIBERTY AGAINST THE LEF
  # The supplies are Liberty pg_pins, so the signal pins are compared, and
  # each supply is looked for as a pg_pin in the text.
  set insertion {}
  foreach library $libraries {
    set view [string range $library [string length $design]+1 end]
    set path $views_dir/$library.lib
    read_liberty $path
    set cell [[sta::find_liberty $library] find_liberty_cell $design]
    if {$cell eq "NULL"} {
      fail "the $view Liberty has no cell $design"
      continue
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    set liberty_pins [liberty_pins $cell]
    dict for {name pin} $lef_pins {
      set direction [string tolower [lindex $pin 0]]
      if {[lindex $pin 1] in {POWER GROUND}} {
        if {![regexp "pg_pin \\($name\\)" $text]} {
          fail "LEF supply $name is no pg_pin of the $view Liberty"
        }
      } elseif {![dict exists $liberty_pins $name]} {
        fail "LEF pin $name is missing from the $view Liberty"
      } elseif {[dict get $liberty_pins $name] ne $direction} {
        fail "$name is [dict get $liberty_pins $name] in the $view Liberty, $direction in the LEF"
      }
    }
    foreach name [dict keys $liberty_pins] {
      if {![dict exists $lef_pins $name]} {
        fail "$view Liberty pin $name is not in the LEF"
      }
    }

    # A view written with both corners loaded gets the slow clock tree.
    if {[regexp {pin \("clk"\).*?timing_type : max_clock_tree_path;.*?values \("([-0-9.]+)"\)} $text -> latency]} {
      dict set insertion $view $latency
    } else {
      fail "the $view Liberty has no clock tree latency on clk"
    }
  }
  foreach kind {early late} {
    if {[dict exists $insertion ff_$kind] && [dict exists $insertion ss_$kind]
        && [dict get $insertion ff_$kind] >= [dict get $insertion ss_$kind]} {
      fail "clk latency at FF ([dict get $insertion ff_$kind] ps) is not below SS ([dict get $insertion ss_$kind] ps)"
    }
  }
  puts "check_views: [dict size $block_pins] pins, [join $block_size { x }] um, clk latency $insertion ps"
}

# A plain Tcl error leaves openroad with status 0, so the whole check is
# caught, and a check that can't run fails.
if {[catch {run_check} message]} {
  puts "FAIL: the check could not run: $message"
  exit 1
}

if {$failures} {
  puts "check_views: $failures failures"
  exit 1
}
puts "check_views: pass"
