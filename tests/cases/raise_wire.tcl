# deliberate bad input: one signal net of the routed database gains a wire on M8, above
# the signal layers, for the floorplan check's routing layer test
read_db $::env(ROUTED_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set net [$block findNet $::env(RAISED_NET)]
set wire [$net getWire]
if {$wire eq "NULL"} {
  set wire [odb::dbWire_create $net]
}
set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath [$tech findLayer M8] ROUTED
$encoder addPoint 10000 20000
$encoder addPoint 12000 20000
$encoder end
odb::delete_dbWireEncoder $encoder
write_db $::env(BROKEN_DB)
puts "raise_wire: [$net getName] gained a wire on M8"
