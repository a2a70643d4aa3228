# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report. The resistances are the extraction rules', and the
# capacitance is that of M7.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# NETLIST NAMES
# Instances and nets share one name space in the Verilog netlist. The clock
# tree step names the buffers that delay port-register leaves after the nets
# they drive, so such a net is renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "final.tcl: $renamed nets renamed"
