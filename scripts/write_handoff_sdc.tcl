# usage: FLOW_SETUP=flow/menkent_tcr/setup.tcl FLOW_BUILD=build/flow VIEWS_MODE=func|shift VIEWS_CORNER=SS|TT|FF
#   VIEWS_LIBERTY=build/flow/views_liberty openroad -exit -no_init scripts/write_handoff_sdc.tcl
# optional: VIEWS_SDC (default constraints/MODE.sdc), VIEWS_DATABASE (default FLOW_BUILD/final.odb),
# VIEWS_REFERENCE (default FLOW_BUILD/handoff_timing/NAME_CORNER.reference)
# The hand-off file is views/NAME_CORNER.sdc, where NAME is the name of the SDC read
# (func_1125mhz for constraints/func_1125mhz.sdc). The reference figures are named after the mode.
set root [file dirname [file dirname [file normalize [info script]]]]
source $::env(FLOW_SETUP)
source $root/flow/lib/kit.tcl
set build $::env(FLOW_BUILD)
set views $build/views
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set committed_sdc [expr {[info exists ::env(VIEWS_SDC)] ? $::env(VIEWS_SDC) : "constraints/$mode.sdc"}]
set handoff [file rootname [file tail $committed_sdc]]
set database [expr {[info exists ::env(VIEWS_DATABASE)] ? $::env(VIEWS_DATABASE) : "$build/final.odb"}]
set reference [expr {[info exists ::env(VIEWS_REFERENCE)] ? $::env(VIEWS_REFERENCE) : "$build/handoff_timing/${handoff}_$corner.reference"}]

# Liberty of this corner, with the clock gates as the sign-off reads them
source $platform/liberty_suppressions.tcl
foreach lib [concat [cell_libraries $corner [concat $logic_flavors $fixed_flavors]] [macro_libraries]] {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set lib $::env(VIEWS_LIBERTY)/[file tail $lib]
  }
  read_liberty $lib
}
read_db $database
read_spef $views/${design}_$corner.spef

# The port budgets are resolved here, against the mean clock arrival of this corner.
set ::clock_tree_built 1
read_constraints [file join $root $committed_sdc]
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The constraints have already timed the design, so the parasitics are read again to reach
# the loads that they set.
read_spef $views/${design}_$corner.spef

# reference figures, from the committed constraints
file mkdir [file dirname $reference]
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
set stream [open $reference w]
puts $stream [format "setup_slack_%s_%s_ns %.6f" $mode $corner $setup]
puts $stream [format "hold_slack_%s_%s_ns %.6f" $mode $corner $hold]
close $stream
puts [format "write_handoff_sdc: %s %s, setup %.3f ps, hold %.3f ps" $handoff $corner [expr {$setup * 1e3}] [expr {$hold * 1e3}]]

# The writer gives no units, and the values are in the Liberty units of the kit.
set sdc $views/${handoff}_$corner.sdc
write_sdc -no_timestamp -digits 6 $sdc.new
set stream [open $sdc.new]
set text [read $stream]
close $stream
if {![regsub -line {^current_design .*$} $text "&\nset_units -time ps -capacitance fF" text]} {
  error "write_handoff_sdc: $sdc.new has no current_design line"
}
set stream [open $sdc w]
puts -nonewline $stream $text
close $stream
file delete $sdc.new

foreach name [lsort [array names ::clock_arrival::chosen]] {
  puts "write_handoff_sdc: reference pin [split $name ,]"
}
