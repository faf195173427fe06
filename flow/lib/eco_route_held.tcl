source $::env(FLOW_SETUP)
source [file dirname [info script]]/kit.tcl
set build $::env(FLOW_BUILD)

read_kit $timing_corner
read_db $build/eco_buffer.odb
set block [ord::get_db_block]

# nets of the pins that stopped an earlier try
set pins [open $build/eco_route.pins]
while {[gets $pins name] >= 0} {
  set term [$block findITerm $name]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "route_eco: no pin $name on a net in eco_buffer.odb"
  }
  set net [$term getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "route_eco: wires of [$net getName] removed for $name"
}
close $pins

# every other routed net read back as fixed wiring
write_def $build/eco_start.def
exec python3 [file dirname [info script]]/eco_hold_nets.py >@ stdout 2>@ stderr
set stream [open $build/eco_held.txt]
set held [split [string trim [read $stream]] \n]
close $stream
foreach name $held {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route_eco: held net $name is not in eco_buffer.odb"
  }
  odb::dbWire_destroy [$net getWire]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}
read_def -floorplan_initialize $build/eco_held.def
foreach name $held {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    error "route_eco: held net $name was not read back"
  }
}
file delete $build/eco_start.def

# The router writes every pin's access points back at its end, and crashed there on the
# access points that the release's route had stored, so they are cleared and found again.
set indices {}
set masters {}
foreach inst [$block getInsts] {
  dict set indices [$inst getPinAccessIdx] 1
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}
dict for {name master} $masters {
  foreach index [dict keys $indices] {
    $master clearPinAccess $index
  }
}

# With fixed nets in the design the router runs every worker in its incremental mode, so
# this route takes most of a whole-block route's time and memory, but changes no held net.
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
puts "route_eco: [detailed_route_num_drvs] violations left, see $build/eco_route_drc.rpt"
if {[check_antennas -report_file $build/eco_route_antennas.txt]} {
  error "route_eco: antenna violations, see $build/eco_route_antennas.txt"
}

write_db $build/$::env(ECO_END).odb

# the patch's database with the routed nets' wires copied in
exec openroad -python -exit [file dirname [info script]]/eco_restore_nets.py >@ stdout 2>@ stderr
