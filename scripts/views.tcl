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

# Each timing view is written in a session with its own corner's Liberty
# alone, because with both corners loaded the fast view gets the slow
# clock-to-output. Every other step times at SS.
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
proc read_constraints {mode driver} {
  set ::clock_tree_built 1
  if {$mode eq "flow"} {
    unset -nocomplain ::env(SIGNOFF_MODE)
  } else {
    set ::env(SIGNOFF_MODE) $mode
  }
  if {$driver} {
    unset -nocomplain ::env(SDC_NO_DRIVER)
  } else {
    set ::env(SDC_NO_DRIVER) 1
  }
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

# TIMING VIEWS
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
    read_spef $spef
  } else {
    puts "views: WARNING $odb_file has no routing, parasitics estimated from placement"
    source $::env(SET_RC_TCL)
    estimate_parasitics -placement -spef_file $spef
  }

  # The constraints are read as the flow reads them, with scan_en free, so
  # that the model holds the scan arcs beside the functional ones. The
  # driving cell stays out, because the model would count its delay into
  # every arc. The 5% derates are taken out as well, because the top derates
  # the model's arcs like any other cell. The macros keep their 10%, which
  # the top cannot apply inside the block.
  read_constraints flow 0
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  write_timing_model -library_name ${design}_$step -cell_name $design \
    $views_dir/${design}_$step.lib
}

# LAYOUT VIEWS
if {$step eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  write_verilog -remove_cells [find_physical_only_masters] $views_dir/$design.v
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
  read_constraints $step 1
  write_sdc -no_timestamp $views_dir/${design}_$step.sdc
}

puts "views: $step done in [expr {[clock seconds] - $start}] s"
