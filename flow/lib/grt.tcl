source $::env(FLOW_SETUP)
source [file dirname [info script]]/kit.tcl
set build $::env(FLOW_BUILD)
if {![info exists route_adjustment]} {
  set route_adjustment 0.25
}

read_kit $timing_corner
read_db $build/hold_shift.odb
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use

# The global router takes one layer range for every clock net, so the trunk is routed
# first as the only clock net, on its own layers, and its guides are put back after the
# whole design is routed.
set block [ord::get_db_block]
set trunk_nets [lmap net [$block getNets] {expr {[string match clktrunk_net_* [$net getName]] ? $net : [continue]}}]
set trunk_guides {}
if {[llength $trunk_nets]} {
  source [file join [file dirname $::env(FLOW_SETUP)] clock.tcl]
  set other_clocks [lmap net [$block getNets] {expr {[$net getSigType] eq "CLOCK" && $net ni $trunk_nets ? $net : [continue]}}]
  foreach net $other_clocks {
    $net setSigType SIGNAL
  }
  set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
  set_global_routing_layer_adjustment $signal_layers $route_adjustment
  pin_access
  global_route -congestion_iterations 100
  foreach net $trunk_nets {
    foreach guide [$net getGuides] {
      lappend trunk_guides [list $net [$guide getLayer] [$guide getBox] [$guide getViaLayer] [$guide isCongested]]
    }
  }
  foreach net $other_clocks {
    $net setSigType CLOCK
  }
}

# global route, which must end without overflow
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
pin_access
global_route -congestion_iterations 100 -congestion_report_file $build/grt_congestion.rpt -verbose
proc restore_trunk_guides {} {
  foreach net $::trunk_nets {
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
  }
  foreach entry $::trunk_guides {
    lassign $entry net layer box via_layer congested
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $congested
  }
}
restore_trunk_guides

# repair on the routed estimate, then route the nets that moved
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/grt_congestion_repair.rpt
check_placement -verbose
restore_trunk_guides

# The trunk's run along the centre line must lie on its own layers. Guides of a gcell or
# two on the lower layers are the via stacks down to the buffer pins.
foreach net $trunk_nets {
  set length(on) 0
  set length(off) 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set run [expr {max([$box dx], [$box dy])}]
    if {[[$guide getLayer] getName] in [split $clock_trunk_layers -]} {
      incr length(on) $run
    } elseif {$run > 3000} {
      incr length(off) $run
    }
  }
  puts [format "grt: %s, %.1f um of guides on %s, %.1f um of runs elsewhere" [$net getName] \
    [expr {$length(on) / 1000.0}] $clock_trunk_layers [expr {$length(off) / 1000.0}]]
  if {$length(on) < 10 * $length(off)} {
    error "grt: the trunk net [$net getName] leaves $clock_trunk_layers"
  }
}

estimate_parasitics -global_routing
write_db $build/grt.odb
report_checks -path_delay max -format slack_only > $build/grt_slack.txt
report_checks -path_delay min -format slack_only >> $build/grt_slack.txt
report_tns -digits 1 >> $build/grt_slack.txt
