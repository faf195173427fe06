source $::env(FLOW_SETUP)
source [file dirname [info script]]/kit.tcl
set build $::env(FLOW_BUILD)

read_kit $timing_corner
read_db $build/eco_buffer.odb

# nets of the pins that stopped an earlier try
set block [ord::get_db_block]
set pins [open $build/eco_route.pins]
while {[gets $pins name] >= 0} {
  if {[string match PIN/* $name]} {
    set term [$block findBTerm [string range $name 4 end]]
  } else {
    set term [$block findITerm $name]
  }
  if {$term eq "NULL"} {
    error "route_eco: no pin $name in eco_buffer.odb"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    error "route_eco: $name is on no net"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "route_eco: wires of [$net getName] removed for $name"
}
close $pins

# detailed route and antennas
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
puts "route_eco: [detailed_route_num_drvs] violations left, see $build/eco_route_drc.rpt"
if {[check_antennas -report_file $build/eco_route_antennas.txt]} {
  error "route_eco: antenna violations, see $build/eco_route_antennas.txt"
}

write_db $build/$::env(ECO_END).odb
