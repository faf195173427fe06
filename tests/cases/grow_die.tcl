# bad input for the floorplan check: the die and core one row taller than the frozen outline
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set row [expr {round(0.27 * [$block getDbUnitsPerMicron])}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $row}]]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] + $row}]]
puts "grow_die: die now [expr {[[$block getDieArea] dy] / 1000.0}] um tall"
write_db $::env(BROKEN_DB)
