set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_replace.tcl: scan_en drives nothing"
}

# SCAN FLOPS
# Every flop is replaced by the LVT scan flop of the same drive, under its own
# name. Until the chains are stitched after global placement, each scan input
# takes the flop's own output, which loads no other pin and adds no wire.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([1-3])_} $master -> drive]} {
    $inst rename "$name.replaced"
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_L] $name]
    foreach pin {D CLK QN} {
      [$scan findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect [[$scan findITerm QN] getNet]
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
    error "scan_replace.tcl: $name is a $master, which has no scan flop here"
  }
}
puts "scan_replace.tcl: $swapped flops swapped for scan flops"

# CLOCK GATES
# The clock gate wrapper names an RVT cell. Flops and clock cells are LVT.
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(ICGx[0-9]+)_ASAP7_75t_(R|SL)$} $name -> cell]} {
    $inst swapMaster [$db findMaster ${cell}_ASAP7_75t_L]
  }
}
