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
unset_dont_use [get_lib_cells $repair_flops]

# The global router takes one layer range for every clock net, so the trunk is routed
# first as the only clock net, on its own layers, and its guides are put back after the
# whole design is routed.
set block [ord::get_db_block]
source [file join [file dirname $::env(FLOW_SETUP)] clock.tcl]
set trunk_nets {}
foreach net [$block getNets] {
  foreach pattern $clock_trunk_nets {
    if {[string match $pattern [$net getName]]} {
      lappend trunk_nets $net
      break
    }
  }
}
set trunk_guides {}
if {[llength $trunk_nets]} {
  # Every other net is made special for this pass, so the router leaves it out and its
  # congestion cannot push the trunk out of its rows.
  set held {}
  foreach net [$block getNets] {
    if {$net ni $trunk_nets && ![$net isSpecial]} {
      $net setSpecial
      lappend held $net
    }
  }
  set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
  set_global_routing_layer_adjustment $signal_layers $route_adjustment
  pin_access

  # The router may put the horizontal run of a net between two channels in any row
  # between its pins. The spine is therefore routed with the tree's channel closed on M6
  # west of the centre node, and the tree with the spine's channel closed.
  set core [$block getCoreArea]
  set straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6" && [$box getDX] > [$core dx] / 2} {
          lappend straps [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  proc channel_of {y} {
    set low [[[ord::get_db_block] getCoreArea] yMin]
    set high [[[ord::get_db_block] getCoreArea] yMax]
    foreach strap $::straps {
      lassign $strap strap_low strap_high
      if {$strap_high <= $y} {
        set low [expr {max($low, $strap_high)}]
      } elseif {$strap_low >= $y} {
        set high [expr {min($high, $strap_low)}]
      }
    }
    list $low $high
  }
  set groups [list $trunk_nets]
  set closed [list {}]
  set spine [$block findInst clkspine_0]
  set centre_node [$block findInst clknode_0]
  if {$spine ne "NULL" && $centre_node ne "NULL"} {
    set spine_channel [channel_of [[$spine getBBox] yMin]]
    set tree_channel [channel_of [[$centre_node getBBox] yMin]]
    set m6 [[ord::get_db_tech] findLayer M6]
    set groups [list [lmap net $trunk_nets {expr {[string match clkspine_* [$net getName]] ? $net : [continue]}}] \
      [lmap net $trunk_nets {expr {[string match clkspine_* [$net getName]] ? [continue] : $net}}]]
    set closed [list [list [$core xMin] [lindex $tree_channel 0] [expr {[[$centre_node getBBox] xMin] - 2000}] [lindex $tree_channel 1]] \
      [list [$core xMin] [lindex $spine_channel 0] [$core xMax] [lindex $spine_channel 1]]]
    puts [format "grt: spine channel %.3f to %.3f um, tree channel %.3f to %.3f um" \
      {*}[lmap value [concat $spine_channel $tree_channel] {expr {$value / 1000.0}}]]
  }
  foreach group $groups box $closed {
    foreach net $trunk_nets {
      if {$net in $group} {
        $net clearSpecial
      } else {
        $net setSpecial
      }
    }
    set obstruction ""
    if {[llength $box]} {
      set obstruction [odb::dbObstruction_create $block $m6 {*}$box]
    }
    global_route -congestion_iterations 100
    if {$obstruction ne ""} {
      odb::dbObstruction_destroy $obstruction
    }
    foreach net $group {
      foreach guide [$net getGuides] {
        lappend trunk_guides [list $net [$guide getLayer] [$guide getBox] [$guide getViaLayer] [$guide isCongested]]
      }
    }
  }
  foreach net [concat $held $trunk_nets] {
    $net clearSpecial
  }

  # The trunk's runs along the centre line must lie on its own layers. Guides of a gcell or
  # two on the lower layers are the via stacks down to the buffer pins.
  set channel_rows {}
  foreach net $trunk_nets {
    set length(on) 0
    set length(off) 0
    set low inf
    set high -inf
    foreach entry $trunk_guides {
      lassign $entry guide_net guide_layer box
      if {$guide_net ne $net} {
        continue
      }
      set run [expr {max([$box dx], [$box dy])}]
      set layer [$guide_layer getName]
      if {$layer in [split $clock_trunk_layers -]} {
        incr length(on) $run
      } elseif {$run > 3000} {
        incr length(off) $run
      }
      if {$layer eq "M6" && [$box dx] > 3000} {
        set low [expr {min($low, [$box yMin])}]
        set high [expr {max($high, [$box yMax])}]
        dict lappend channel_rows [regsub {_net_\d+$} [$net getName] {}] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    puts [format "grt: %s, %.1f um of guides on %s, %.1f um of runs elsewhere, M6 runs between y = %s um" [$net getName] \
      [expr {$length(on) / 1000.0}] $clock_trunk_layers [expr {$length(off) / 1000.0}] \
      [expr {$low == inf ? "none" : [format "%.2f and %.2f" [expr {$low / 1000.0}] [expr {$high / 1000.0}]]}]]
    if {$length(on) < 10 * $length(off)} {
      error "grt: the trunk net [$net getName] leaves $clock_trunk_layers"
    }
  }

  # The spine keeps an M6 channel of its own: no run of the tree lies beside it in the
  # same gcell row.
  if {[dict exists $channel_rows clkspine] && [dict exists $channel_rows clknode]} {
    foreach spine [dict get $channel_rows clkspine] {
      foreach node [dict get $channel_rows clknode] {
        lassign $spine x1 y1 x2 y2
        lassign $node u1 v1 u2 v2
        if {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} {
          error "grt: the spine's M6 run ([lmap value $spine {expr {$value / 1000.0}}] um) lies beside the tree's ([lmap value $node {expr {$value / 1000.0}}] um)"
        }
      }
    }
    puts "grt: the spine's M6 runs lie apart from the tree's"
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

# repair_design passes over nets held by case analysis, and the scan enable nets of the
# clock gate copies read 286 to 319 ps of slew here and 321 to 324 ps extracted (run 19),
# over the kit's 320 ps. The test inputs are therefore freed for this repair, and slew is
# repaired with a margin of 30%, which buffered 21 nets in a trial on a global-routed
# database of the centre-fed tree.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 30
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/grt_congestion_repair.rpt
check_placement -verbose
restore_trunk_guides

estimate_parasitics -global_routing
write_db $build/grt.odb
report_checks -path_delay max -format slack_only > $build/grt_slack.txt
report_checks -path_delay min -format slack_only >> $build/grt_slack.txt
report_tns -digits 1 >> $build/grt_slack.txt
