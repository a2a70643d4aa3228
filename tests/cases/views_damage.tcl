set source_dir $::env(VIEWS_DIR)
set damaged_dir $::env(DAMAGED_DIR)
file delete -force $damaged_dir
file mkdir $damaged_dir

proc slurp {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc spill {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# The parasitics and constraints are only linked.
foreach path [glob $source_dir/*] {
  file link -symbolic $damaged_dir/[file tail $path] [file normalize $path]
}
foreach name {wacke_dpd.lef wacke_dpd_ff_late.lib wacke_dpd.v} {
  file delete $damaged_dir/$name
}

# LEF NARROWED, PIN MOVED
# The block loses 5 um of width, and mon_valid moves 2 um east.
set lines {}
set pin ""
foreach line [split [slurp $source_dir/wacke_dpd.lef] "\n"] {
  if {[regexp {^\s*SIZE ([0-9.]+) BY ([0-9.]+)} $line -> width height]} {
    set line "  SIZE [expr {$width - 5.0}] BY $height ;"
  }
  regexp {^\s*PIN (\S+)} $line -> pin
  if {$pin eq "mon_valid" && [regexp {^(\s*RECT\s+)([0-9.]+) (\S+) ([0-9.]+) (.*)$} $line -> head x0 y0 x1 tail]} {
    set line "$head[expr {$x0 + 2.0}] $y0 [expr {$x1 + 2.0}] $tail"
  }
  lappend lines $line
}
spill $damaged_dir/wacke_dpd.lef [join $lines "\n"]
puts "damage: LEF 5 um narrower, mon_valid 2 um east"

# LIBERTY PIN RENAMED
set text [slurp $source_dir/wacke_dpd_ff_late.lib]
spill $damaged_dir/wacke_dpd_ff_late.lib [string map {{pin ("scan_en")} {pin ("scan_enable")}} $text]
puts "damage: scan_en renamed scan_enable in the late FF Liberty"

# NETLIST EMPTY
close [open $damaged_dir/wacke_dpd.v w]
puts "damage: empty netlist"
