source $::env(FLOW_SETUP)
source [file dirname [info script]]/kit.tcl
set build $::env(FLOW_BUILD)
# the mode is the name of the SDC up to its grade (func_1125mhz.sdc is func)
set mode [lindex [split [file rootname [file tail $::env(FLOW_SDC)]] _] 0]

read_kit $timing_corner
read_db $build/$::env(ECO_START).odb

# the swaps found with extracted wires, on the database that keeps the router's patches
set block [ord::get_db_block]
set count 0
set swaps [open $build/eco_$mode.swaps]
while {[gets $swaps line] >= 0} {
  lassign $line name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "route_eco: no instance $name"
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
  incr count
}
close $swaps
puts "route_eco: $mode, $count swaps applied"

write_db $build/$::env(ECO_END).odb
