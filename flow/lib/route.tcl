source $::env(FLOW_SETUP)
source [file dirname [info script]]/kit.tcl
set build $::env(FLOW_BUILD)

read_kit $timing_corner
read_db $build/grt.odb

# detailed route
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build/route_drc.rpt -output_maze $build/route_maze.log \
  -droute_end_iter 64 -verbose 1

# Violations left by the router are reported and the database goes on to fill and GDS,
# where the sign-off's rule decks judge them.
puts "route: [detailed_route_num_drvs] violations left, see $build/route_drc.rpt"

# antennas; the ASAP7 technology file has no antenna rules, so none are expected
if {[check_antennas -report_file $build/route_antennas.txt]} {
  error "route: antenna violations, see $build/route_antennas.txt"
}

write_db $build/route.odb
