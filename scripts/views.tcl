set start [clock seconds]
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# INPUTS
set design $::env(DESIGN_NAME)
set step $::env(VIEWS_STEP)
set odb_file $::env(RESULTS_DIR)/6_final.odb
if {[info exists ::env(VIEWS_ODB)] && $::env(VIEWS_ODB) ne ""} {
  set odb_file $::env(VIEWS_ODB)
}
set views_dir $::env(PROJECT_DIR)/build/views
if {[info exists ::env(VIEWS_DIR)] && $::env(VIEWS_DIR) ne ""} {
  set views_dir $::env(VIEWS_DIR)
}
file mkdir $views_dir
set views_dir [file normalize $views_dir]
set odb_file [file normalize $odb_file]

# Extraction leaves its capacitance table in the working folder.
cd $views_dir

# Each corner's parasitics are written in a session with its own Liberty
# alone. Every other step times at SS.
switch $step {
  ss { set libraries $::env(SLOW_LIB_FILES) }
  ff { set libraries $::env(FAST_LIB_FILES) }
  abstract - func - shift { set libraries $::env(SLOW_LIB_FILES) }
  default { error "views.tcl: VIEWS_STEP is ss, ff, abstract, func or shift, not '$step'" }
}
puts "views: $step from $odb_file into $views_dir"

read_db $odb_file
foreach library $libraries {
  read_liberty $library
}
set block [ord::get_db_block]

# The constraints of one mode, read with the tree built, so that the clocks
# are propagated and the port budgets count from the mean arrival.
proc read_constraints {mode} {
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  unset -nocomplain ::env(SDC_NO_DRIVER)
  read_sdc $::env(SDC_FILE)
}

proc routed {block} {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# PARASITICS
# The Liberty views are written by scripts/view_liberty.py from the block
# timed with this SPEF (scripts/view_measure.tcl).
if {$step in {ss ff}} {
  set spef $views_dir/${design}_$step.spef

  # The extraction rules have a single corner, so both SPEF files hold the
  # same wires. An unrouted database gets placement estimates, which are
  # good for trying the views only.
  if {[routed $block]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    file delete -force $views_dir/$design.totCap
  } else {
    puts "views: WARNING $odb_file has no routing, parasitics estimated from placement"
    source $::env(SET_RC_TCL)
    estimate_parasitics -placement -spef_file $spef
  }
}

# LAYOUT VIEWS
if {$step eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  write_verilog -remove_cells [find_physical_only_masters] $views_dir/$design.v

  # Pin spans and supply straps for the integration notes, read back from
  # the LEF as the top will see it.
  read_lef -library $views_dir/$design.lef
  set master NULL
  foreach library [[ord::get_db] getLibs] {
    if {[$library findMaster $design] ne "NULL"} {
      set master [$library findMaster $design]
    }
  }
  if {$master eq "NULL"} {
    error "views.tcl: $views_dir/$design.lef has no macro $design"
  }
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set spans {}
  set straps {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
          ord::dbu_to_microns $value
        }] x0 y0 x1 y1
        if {[$mterm getSigType] in {POWER GROUND}} {
          dict lappend straps "$name $layer" [list $x0 $y0 $x1 $y1]
          continue
        }
        if {$x0 == 0} {
          set edge west
        } elseif {$x1 == $width} {
          set edge east
        } elseif {$y0 == 0} {
          set edge south
        } elseif {$y1 == $height} {
          set edge north
        } else {
          error "views.tcl: pin $name is on no edge of the LEF"
        }
        set group "clocks and resets"
        regexp {^(ref|mon|pkt|scan)_} $name -> group
        set along [expr {$edge in {west east} ? [list $y0 $y1] : [list $x0 $x1]}]
        dict lappend spans "$group $edge $layer" [list $name {*}$along]
      }
    }
  }
  puts "views: LEF $design $width x $height um"
  dict for {key pins} $spans {
    set low [tcl::mathfunc::min {*}[lmap pin $pins { lindex $pin 1 }]]
    set high [tcl::mathfunc::max {*}[lmap pin $pins { lindex $pin 2 }]]
    set axis [expr {[lindex $key end-1] in {west east} ? "y" : "x"}]
    puts "views: pins $key: [llength $pins] pins, $axis $low to $high um"
  }
  dict for {key boxes} $straps {
    set boxes [lsort -real -index 0 $boxes]
    set widths [lsort -unique [lmap box $boxes { format %.3f [expr {[lindex $box 2] - [lindex $box 0]}] }]]
    set pitches {}
    for {set index 1} {$index < [llength $boxes]} {incr index} {
      lappend pitches [format %.3f [expr {[lindex $boxes $index 0] - [lindex $boxes $index-1 0]}]]
    }
    set pitches [lsort -unique $pitches]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
    puts "views: supply $key: [llength $boxes] shapes, widths $widths um, pitches $pitches um,\
          x from [lindex $boxes 0 0], y $y0 to $y1 um"
  }
}

# CONSTRAINTS
# One mode a session. A second SDC read into the same session adds to the
# first, and one read into a mode of its own (read_sdc -mode) loses the
# reference registers of the port budgets. The constraints are written as
# sign-off reads them, driving cell and derates included, with the SS
# parasitics choosing the reference register of each port budget.
if {$step in {func shift}} {
  set spef $views_dir/${design}_ss.spef
  if {![file exists $spef]} {
    error "views.tcl: $spef is missing, so the SS views must be written first"
  }
  read_spef $spef
  read_constraints $step
  write_sdc -no_timestamp $views_dir/${design}_$step.sdc
}

puts "views: $step done in [expr {[clock seconds] - $start}] s"
