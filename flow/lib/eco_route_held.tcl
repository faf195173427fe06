source $::env(FLOW_SETUP)
source [file dirname [info script]]/kit.tcl
set build $::env(FLOW_BUILD)

# every net but the patch's held as fixed special wiring
exec openroad -python -exit [file dirname [info script]]/eco_hold_nets.py >@ stdout 2>@ stderr

read_kit $timing_corner
read_db $build/eco_held.odb
set block [ord::get_db_block]

# nets of the pins that stopped an earlier try
set pins [open $build/eco_route.pins]
while {[gets $pins name] >= 0} {
  set term [$block findITerm $name]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "route_eco: no pin $name on a net in eco_held.odb"
  }
  set net [$term getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "route_eco: wires of [$net getName] removed for $name"
}
close $pins

# detailed route and antennas of the patch's nets
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
puts "route_eco: [detailed_route_num_drvs] violations left, see $build/eco_route_drc.rpt"
if {[check_antennas -report_file $build/eco_route_antennas.txt]} {
  error "route_eco: antenna violations, see $build/eco_route_antennas.txt"
}

write_db $build/$::env(ECO_END).odb

# the held nets' own wires, with the routed nets' copied in
exec openroad -python -exit [file dirname [info script]]/eco_restore_nets.py >@ stdout 2>@ stderr
