source $::env(FLOW_SETUP)
source [file dirname [info script]]/kit.tcl
set build $::env(FLOW_BUILD)
set end $::env(ECO_END)

read_kit $timing_corner
read_db $build/$end.odb
set block [ord::get_db_block]

# The held route sees no corner spacing between its new wires and the held special
# wiring. A second route over ordinary nets mends that. The clock trees' non-default
# rules are taken off for it and put back after, because on a routed database the router
# finds their spacing to the rails broken and reroutes the trees, which moves clock arrivals.
set rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend rules $net $rule
    $net setNonDefaultRule NULL
  }
}
puts "route_eco: non-default rules taken off [expr {[llength $rules] / 2}] nets for the mending route"

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build/eco_route_fix_drc.rpt -droute_end_iter 64 -verbose 1
puts "route_eco: [detailed_route_num_drvs] violations left after the mending route, see $build/eco_route_fix_drc.rpt"
if {[check_antennas -report_file $build/eco_route_fix_antennas.txt]} {
  error "route_eco: antenna violations, see $build/eco_route_fix_antennas.txt"
}

foreach {net rule} $rules {
  $net setNonDefaultRule $rule
}
write_db $build/$end.odb
