source $::env(FLOW_SETUP)
source [file dirname [info script]]/kit.tcl
set build $::env(FLOW_BUILD)
source [file join [file dirname $::env(FLOW_SETUP)] clock.tcl]
foreach {name value} {
  eco_hold_corner FF
  eco_hold_margin 5
} {
  if {![info exists $name]} {
    set $name $value
  }
}
set mode [file rootname [file tail $::env(FLOW_SDC)]]
set start $::env(ECO_START)

# one mode and one corner a session, as in the hold stages
read_kit $eco_hold_corner
read_db $build/$start.odb
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
source $platform/setRC.tcl
set_dont_use $dont_use
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]

# parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_$mode.spef
read_spef $build/eco_$mode.spef
report_worst_slack -min -digits 2

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# hold repair on the extracted routes; the router's guides are kept for the nets that change
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 2

# Only new and resized cells move in legalization.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "route_eco: [llength $changed] cells added or resized"

# Every net on a changed cell is routed again.
set nets [dict create]
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets $net 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
global_route -end_incremental
if {[llength $changed]} {
  detailed_route -output_drc $build/eco_${mode}_drc.rpt -droute_end_iter 64 -verbose 1
  puts "route_eco: [dict size $nets] nets routed again, [detailed_route_num_drvs] violations left"
}
report_worst_slack -min -digits 2

write_db $build/eco_$mode.odb
