# deliberate bad input: the first spine net of the routed database gains a 20 um run on
# M4, below the layers of the clock distribution, for the clock layer check
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set net [$block findNet clkspine_net_0]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
  puts "lower_spine: FAIL, no routed clkspine_net_0"
  exit 1
}
set driver [[$net getFirstOutput] getInst]
set x [[$driver getBBox] xMin]
set y [[$driver getBBox] yMin]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [$tech findLayer M4] ROUTED
$encoder addPoint [expr {$x + 2000}] [expr {$y + 1000}]
$encoder addPoint [expr {$x + 22000}] [expr {$y + 1000}]
$encoder end
odb::delete_dbWireEncoder $encoder
write_db $::env(FAULT_OUTPUT)
puts "lower_spine: [$net getName] gained a 20 um run on M4"
