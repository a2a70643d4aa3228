# SUPPLY PINS ON M9 ONLY
# pdngen also gives the supply pins shapes on the M5 straps that run out to
# the die edge. The block's supply pins are the M9 straps alone, so the other
# shapes are removed from the pins, and their straps stay as wires.
set block [ord::get_db_block]
set supply_layer M9
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} continue
  set kept 0
  set removed 0
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getName] eq $supply_layer} {
        incr kept
      } else {
        odb::dbBox_destroy $shape
        incr removed
      }
    }
  }
  puts "pdn_pins: [$bterm getName] keeps $kept shapes on $supply_layer, $removed removed"
}
