# bad input for the floorplan check: one coefficient bank turned back to R0
read_db $::env(PLACED_DB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match fakeram7_64x* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    puts "turn_bank: [$inst getName] turned to R0"
    break
  }
}
write_db $::env(BROKEN_DB)
