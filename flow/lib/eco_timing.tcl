source $::env(FLOW_SETUP)
source [file dirname [info script]]/kit.tcl
set corner $::env(ECO_TIMING_CORNER)
set mode [file rootname [file tail $::env(FLOW_SDC)]]

# Nets without wires get the kit's estimate from their placement, and every routed net
# its extracted parasitics, which replace the estimate.
read_kit $corner
read_db $::env(ECO_TIMING_DB)
source $platform/setRC.tcl
estimate_parasitics -placement
read_spef $::env(ECO_TIMING_SPEF)
source [file dirname [info script]]/route_eco_sdc.tcl

set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "eco_timing: %s %s setup %.3f ps hold %.3f ps" $mode $corner $setup $hold]

# the D pins of the patched flops
foreach name $::env(ECO_TIMING_PINS) {
  set pin [get_pins $name]
  puts [format "eco_timing: %s %s %s setup %.3f ps hold %.3f ps" $mode $corner $name \
    [get_property $pin slack_max] [get_property $pin slack_min]]
}
