# usage: TRIAL_DB=final.odb TRIAL_SPEF=SS.spef TRIAL_CORNER=SS TRIAL_SDC=constraints/func_1125mhz.sdc
#   TRIAL_OUT=folder openroad -exit -no_init scripts/grade_trial.tcl
# optional: TRIAL_CHECK=hold; TRIAL_SPEF=guides on a database that is not yet routed, whose
# parasitics are then estimated from the global route as in the flow
# Writes every endpoint with negative slack, one path each with both clock paths expanded, to
# TRIAL_OUT/CHECK_CORNER.rpt, for scripts/grade_trial.py.
set root [file dirname [file dirname [file normalize [info script]]]]
foreach name {TRIAL_DB TRIAL_SPEF TRIAL_CORNER TRIAL_SDC TRIAL_OUT} {
  if {![info exists ::env($name)]} {
    puts "grade_trial: FAIL, $name is not set"
    exit 1
  }
}
set check [expr {[info exists ::env(TRIAL_CHECK)] ? $::env(TRIAL_CHECK) : "setup"}]
set corner $::env(TRIAL_CORNER)
file mkdir $::env(TRIAL_OUT)

if {![info exists ::env(FLOW_SETUP)]} {
  set ::env(FLOW_SETUP) $root/flow/menkent_tcr/setup.tcl
}
source $::env(FLOW_SETUP)
source $root/flow/lib/kit.tcl
read_kit $corner
read_db $::env(TRIAL_DB)
set ::clock_tree_built 1
read_constraints $::env(TRIAL_SDC)
set_propagated_clock [all_clocks]
if {$::env(TRIAL_SPEF) eq "guides"} {
  source [file join [file dirname $::env(FLOW_SETUP)] clock.tcl]
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -global_routing
} else {
  read_spef $::env(TRIAL_SPEF)
}

set report $::env(TRIAL_OUT)/${check}_$corner.rpt
set side [expr {$check eq "hold" ? "min" : "max"}]
report_checks -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0 \
  -format full_clock_expanded -digits 1 > $report
report_worst_slack -$side -digits 1 >> $report

# the worst path of each class of the plan, met or not
set bank_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram7_64x*"] -filter "direction == input"]
set table_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram7_256x*"] -filter "direction == input"]
set loop_registers [get_cells {interpolator.accumulator.tau* interpolator.accumulator.target* interpolator.accumulator.next_symbol*}]
set advance_registers [get_cells -quiet {interpolator.accumulator.advance_active*}]
set carrier_registers [get_cells {derotator.carrier.phase*}]
# The divided clocks' registers also answer to clk_core here, so they are taken out.
set div2_registers [all_registers -clock clk_div2]
set div4_registers [all_registers -clock clk_div4]
set divided [dict create]
foreach register [concat $div2_registers $div4_registers] {
  dict set divided [get_full_name $register] 1
}
set core_registers {}
foreach register [all_registers -clock clk_core] {
  if {![dict exists $divided [get_full_name $register]]} {
    lappend core_registers $register
  }
}
set classes [list \
  "phase accumulator loop" [list -from $loop_registers -to $loop_registers] \
  "advance_active into the loop" [list -from $advance_registers -to $loop_registers] \
  "carrier phase loop" [list -from $carrier_registers -to $carrier_registers] \
  "Kalman state out, clk_div4 to clk_core" [list -from $div4_registers -to $core_registers] \
  "coefficient addresses" [list -to $bank_inputs] \
  "table addresses" [list -to $table_inputs] \
  "sample bus" [list -from [get_ports {sample_valid sample_data[*]}]] \
  "symbol bus" [list -to [get_ports {symbol_valid[*] symbol_data[*]}]] \
  "symbol phase" [list -to [get_ports symbol_phase]] \
  "clk_core to clk_div2" [list -from $core_registers -to $div2_registers] \
  "clk_div2 to clk_core" [list -from $div2_registers -to $core_registers] \
  "clk_core to clk_div4" [list -from $core_registers -to $div4_registers] \
  "Kalman update, clk_div4" [list -from $div4_registers -to $div4_registers] \
]
set classes_report $::env(TRIAL_OUT)/${check}_${corner}_classes.rpt
set channel [open $classes_report w]
close $channel
foreach {name query} $classes {
  set channel [open $classes_report a]
  puts $channel "Class: $name"
  close $channel
  # a class whose registers this netlist does not name has no path
  if {[catch {report_checks -path_delay $side {*}$query -group_path_count 1 -format full_clock_expanded -digits 1 >> $classes_report} message]} {
    puts "grade_trial: class $name not reported: $message"
  }
}
puts "grade_trial: $check $corner written to $report and $classes_report"
