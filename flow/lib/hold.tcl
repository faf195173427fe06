source $::env(FLOW_SETUP)
source [file dirname [info script]]/kit.tcl
set build $::env(FLOW_BUILD)
source [file join [file dirname $::env(FLOW_SETUP)] clock.tcl]
foreach {name value} {
  hold_corner FF
  fast_hold_margin 10
  repair_buffer_percent 20
} {
  if {![info exists $name]} {
    set $name $value
  }
}

# One mode and one corner a session, because generated clocks mix the latencies of
# corners loaded together. The functional pass runs first and the shift pass on its result.
set mode [file rootname [file tail $::env(FLOW_SDC)]]
set start [dict get {func repair shift hold_func} $mode]

read_kit $hold_corner
read_db $build/$start.odb
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through a clock gate whose SE pin is held at 1, which
# would leave every register behind a gate untimed in the shift pass. scan_en is left
# free here, so that their SI and D paths are repaired as well; the sign-off holds it.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
estimate_parasitics -placement

# the kit's delay cells, kept out of synthesis, serve hold here
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]

# hold at the fast corner; setup has its margin at the slow corner and is not seen here
repair_timing -hold -hold_margin $fast_hold_margin -max_buffer_percent $repair_buffer_percent \
  -allow_setup_violations
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build/hold_$mode.odb
report_checks -path_delay min -format slack_only > $build/hold_${mode}_slack.txt
report_worst_slack -min -digits 1 >> $build/hold_${mode}_slack.txt
