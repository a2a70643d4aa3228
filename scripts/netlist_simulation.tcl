set root [file dirname [file dirname [file normalize [info script]]]]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7

proc fail {check message} {
  puts "FAIL $check: $message"
  exit 1
}

# OPTIONS
# Every option takes a value. The defaults are the final netlist and a work
# folder of the check's own under build/.
proc options {check arguments defaults} {
  set options $defaults
  foreach {name value} $arguments {
    set key [string trimleft $name -]
    if {![dict exists $defaults $key] || $value eq ""} {
      fail $check "unknown option or missing value: $name (options: [join [lmap key [dict keys $defaults] {string cat -- $key}]])"
    }
    dict set options $key $value
  }
  return $options
}

proc need_tools {check tools} {
  foreach tool $tools {
    if {[auto_execok $tool] eq ""} {
      fail $check "$tool is not installed"
    }
  }
}

proc need_files {check files} {
  foreach file $files {
    if {![file readable $file]} {
      fail $check "missing file $file"
    }
  }
}

# A tool run with a time limit and its output in a log. A non-zero exit, a
# time-out or a crash fails the check with the end of the log.
proc run {check what seconds log command} {
  set start [clock milliseconds]
  set status [catch {exec timeout --kill-after=10 $seconds {*}$command >& $log} result options]
  set elapsed [expr {([clock milliseconds] - $start) / 1000.0}]
  if {$status} {
    set code [lindex [dict get $options -errorcode] end]
    set tail [exec tail -n 15 $log]
    if {[lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS" && $code == 124} {
      puts $tail
      fail $check "$what timed out after $seconds s (log $log)"
    }
    puts $tail
    fail $check "$what stopped with [dict get $options -errorcode] after $elapsed s (log $log)"
  }
  puts "$what: [format %.1f $elapsed] s"
  return $elapsed
}

# NETLIST
# Fills the arrays master, pins (pin to net), statement (index in the list of
# statements), loads (net to the cells' inputs and assigns it feeds) and
# driver (net to the output pin or assign that drives it).
proc read_netlist {file} {
  global master pins statement loads driver statements ports
  array unset master
  array unset pins
  array unset statement
  array unset loads
  array unset driver
  set ports {}
  set channel [open $file]
  set statements [split [read $channel] ";"]
  close $channel

  set index -1
  foreach text $statements {
    incr index
    set text [string trim $text]
    if {[regexp {^(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)$} $text -> direction msb lsb name]} {
      dict set ports $name [list $direction [expr {$msb eq "" ? 0 : $msb - $lsb + 1}]]
      continue
    }
    if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $text -> left right]} {
      lappend loads($right) [list $left =]
      set driver($left) [list $right =]
      continue
    }
    if {![regexp {^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $text -> cell inst connections]} continue
    if {$cell in {module wire input output}} continue
    set master($inst) $cell
    set statement($inst) $index
    set pinmap {}
    foreach {match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $connections] {
      set net [string trim $net]
      dict set pinmap $pin $net
      if {$pin in {Y QN Q GCLK}} {
        set driver($net) [list $inst $pin]
      } else {
        lappend loads($net) [list $inst $pin]
      }
    }
    set pins($inst) $pinmap
  }
}

# The scan inputs and chain ends reached from a net through buffers,
# inverters and assigns, each with the count of inversions mod 2.
proc chain_ends {net inversion} {
  global master pins loads
  set ends {}
  if {[regexp {^scan_out\[(\d+)\]$} $net -> index]} {
    lappend ends [list port $index $inversion]
  }
  if {![info exists loads($net)]} {
    return $ends
  }
  foreach load $loads($net) {
    lassign $load inst pin
    if {$pin eq "="} {
      lappend ends {*}[chain_ends $inst $inversion]
      continue
    }
    set cell $master($inst)
    if {[string match SDFH* $cell] && $pin eq "SI"} {
      lappend ends [list flop $inst $inversion]
    } elseif {[regexp {^(BUF|HB)} $cell] && $pin eq "A"} {
      lappend ends {*}[chain_ends [dict get $pins($inst) Y] $inversion]
    } elseif {[regexp {^(INV|CKINV)} $cell] && $pin eq "A"} {
      lappend ends {*}[chain_ends [dict get $pins($inst) Y] [expr {!$inversion}]]
    }
  }
  return $ends
}

# Follows chain number index from scan_in to scan_out. Returns the flops in
# order and the inversion at scan_out, or raises an error where the chain
# breaks, forks or loops.
proc trace_chain {index} {
  global pins
  set net "scan_in\[$index\]"
  set inversion 0
  set flops {}
  set visited {}
  while 1 {
    set ends [chain_ends $net $inversion]
    if {[llength $ends] == 0} {
      error "after [llength $flops] flops, net $net reaches no scan input and no scan_out"
    }
    if {[llength $ends] > 1} {
      error "after [llength $flops] flops, net $net forks into [join [lmap end $ends {lrange $end 0 1}] {, }]"
    }
    lassign [lindex $ends 0] kind name inversion
    if {$kind eq "port"} {
      if {$name != $index} {
        error "ends at scan_out\[$name\] after [llength $flops] flops"
      }
      return [list $flops $inversion]
    }
    if {[dict exists $visited $name]} {
      error "loops back to $name after [llength $flops] flops"
    }
    dict set visited $name 1
    lappend flops $name
    set net [dict get $pins($name) QN]
    set inversion [expr {!$inversion}]
  }
}

# CELL MODELS
# Models of the ASAP7 cells are written from Liberty at run time, because the
# kit's own Verilog covers only the RVT cells, with primitives that Verilator
# does not read. Every cell of the netlist must have a model.
proc cell_models {check work} {
  global root platform master
  set models $work/cells.v
  run $check "cell models" 300 $work/cell_models.log \
    [list yosys -q -p "tcl $root/scripts/cell_models.tcl $platform $models"]
  set channel [open $models]
  set defined [regexp -all -inline -line {^module\s+(\w+)} [read $channel]]
  close $channel
  set known [dict create fakeram_256x128 1]
  foreach {match name} $defined {
    dict set known $name 1
  }
  set missing {}
  foreach cell [lsort -unique [lmap {inst cell} [array get master] {set cell}]] {
    if {![dict exists $known $cell]} {
      lappend missing $cell
    }
  }
  if {[llength $missing]} {
    fail $check "no model for [join $missing {, }]"
  }
  return $models
}
