source $::env(FLOW_SETUP)
source [file dirname [info script]]/kit.tcl
set build $::env(FLOW_BUILD)
source [file join [file dirname $::env(FLOW_SETUP)] clock.tcl]
foreach {name value} {
  setup_margin 10
  hold_margin 15
  repair_buffer_percent 20
} {
  if {![info exists $name]} {
    set $name $value
  }
}

read_kit $timing_corner
read_db $build/cts.odb

# Port delays count from the mean arrival of the built tree, so the constraints are read
# only now that the tree exists.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
unset_dont_use [get_lib_cells $repair_flops]
estimate_parasitics -placement

# slew, capacitance and fanout
repair_design

# Setup first, then hold. Hold covers the SRAM inputs and the shift paths, which are
# timed here as clk_core paths into SI, so the chains get their delay on the same tree.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Hold repair may use the kit's delay cells, which the platform keeps out of synthesis,
# so that a short path takes one cell instead of a run of buffers.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $repair_buffer_percent
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $build/repair.odb
report_checks -path_delay max -format slack_only > $build/repair_slack.txt
report_checks -path_delay min -format slack_only >> $build/repair_slack.txt
report_tns -digits 1 >> $build/repair_slack.txt
report_worst_slack -min -digits 1 >> $build/repair_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/repair_drv.txt
