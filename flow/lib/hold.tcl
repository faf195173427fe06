source $::env(FLOW_SETUP)
source [file dirname [info script]]/kit.tcl
set build $::env(FLOW_BUILD)
source [file join [file dirname $::env(FLOW_SETUP)] clock.tcl]
foreach {name value} {
  hold_margin 10
  repair_buffer_percent 20
} {
  if {![info exists $name]} {
    set $name $value
  }
}

# One mode and one corner a session, because generated clocks mix the latencies of
# corners loaded together. Each mode is repaired at FF, then SS, then TT, each session
# on the result of the one before (flow/backend.mk), and the functional passes run
# before the shift passes. In release 1.0 the buffer stage repaired FF alone, and the
# worst hold of the sign-off stood at SS and TT (8.73 ps, run 12) under the 10 ps that FF
# was repaired to.
# the mode is the name of the SDC up to its grade (func_1125mhz.sdc is func)
set mode [lindex [split [file rootname [file tail $::env(FLOW_SDC)]] _] 0]
set corner $::env(HOLD_CORNER)
set start $::env(HOLD_START)
set end $::env(HOLD_END)

read_kit $corner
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

# At FF, setup has its margin at the slow corner and is not seen here, so hold buffers may
# take setup slack. At SS, the corner that binds setup, and at TT, repair_timing keeps
# every setup slack that the session sees.
report_worst_slack -min -digits 1
if {$corner eq "FF"} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $repair_buffer_percent \
    -allow_setup_violations
} else {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $repair_buffer_percent
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build/$end.odb
set slack [open $build/${end}_slack.txt w]
puts $slack "hold, $mode at $corner: [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps,\
  setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
close $slack
