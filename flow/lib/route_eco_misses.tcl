source $::env(FLOW_SETUP)
source [file dirname [info script]]/kit.tcl
set build $::env(FLOW_BUILD)
source [file join [file dirname $::env(FLOW_SETUP)] eco.tcl]
# the mode is the name of the SDC up to its grade (func_1125mhz.sdc is func)
set mode [lindex [split [file rootname [file tail $::env(FLOW_SDC)]] _] 0]

# Hold at one corner (ECO_HOLD_CORNER) after the swaps of both modes. The swaps changed
# no wire, so the shift session's parasitics serve.
set corner $::env(ECO_HOLD_CORNER)
read_kit $corner
read_db $build/$::env(ECO_START).odb
read_spef $build/eco_shift.spef
source [file dirname [info script]]/route_eco_sdc.tcl
report_worst_slack -min -digits 2

# Each miss is listed with the smallest delay cell that lifts it over the margin, placed
# in front of the failing pin alone. The cells are tried here and inserted by the
# buffer stage. An output port takes no cell, and a miss that the largest cell leaves
# short is listed with that cell and its slack.
set ends {}
foreach path_end [find_timing_paths -path_delay min -slack_max $eco_hold_margin \
    -group_path_count 1000 -endpoint_path_count 1] {
  lappend ends [$path_end pin]
}
set misses [open $build/eco_${mode}_$corner.misses w]
set count 0
foreach pin $ends {
  set before [get_property $pin slack_min]
  incr count
  if {[$pin is_top_level_port]} {
    puts $misses [list [get_full_name $pin] {} $before $before]
    continue
  }
  insert_buffer -buffer_cell [lindex $eco_delay_cells 0] -load_pins [list $pin] -buffer_name eco_trial_$count
  set trial [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
  foreach cell $eco_delay_cells {
    replace_cell [$trial getName] $cell
    set after [get_property $pin slack_min]
    if {$after >= $eco_hold_margin} {
      break
    }
  }
  puts $misses [list [get_full_name $pin] $cell $before $after]
  puts [format "route_eco: %s, %s at %.2f ps, %.2f ps with %s" $mode [get_full_name $pin] $before $after $cell]
}
close $misses
puts "route_eco: $mode, $count misses under $eco_hold_margin ps at $corner after the swaps"
