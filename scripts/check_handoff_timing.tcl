# usage: HANDOFF_MODE=func|shift HANDOFF_CORNER=SS|TT|FF HANDOFF_NETLIST=menkent_tcr.v HANDOFF_SPEF=menkent_tcr_SS.spef
#   HANDOFF_SDC=func_SS.sdc HANDOFF_REFERENCE=func_SS.reference HANDOFF_LIBERTY=build/flow/views_liberty
#   sta -no_init -no_splash -exit scripts/check_handoff_timing.tcl
# optional: HANDOFF_NAME (default MODE), the name of the hand-off constraints in messages (func_1125mhz)
# The reference holds the lines "setup_slack_MODE_CORNER_ns VALUE" and "hold_slack_MODE_CORNER_ns VALUE".
set root [file dirname [file dirname [file normalize [info script]]]]
set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : "?"}]
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : "?"}]
set handoff [expr {[info exists ::env(HANDOFF_NAME)] ? $::env(HANDOFF_NAME) : $mode}]

proc fail {message} {
  puts "check_handoff_timing: FAIL ($::handoff $::corner): $message"
  exit 1
}

foreach name {HANDOFF_MODE HANDOFF_CORNER HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_SDC HANDOFF_REFERENCE HANDOFF_LIBERTY} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach name {HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_SDC HANDOFF_REFERENCE} {
  if {![file readable $::env($name)] || [file size $::env($name)] == 0} {
    fail "$::env($name) is missing or empty"
  }
}
if {![info exists ::env(FLOW_SETUP)]} {
  set ::env(FLOW_SETUP) $root/flow/menkent_tcr/setup.tcl
}

# reference figures
set expected {}
set stream [open $::env(HANDOFF_REFERENCE)]
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*$} $line]} continue
  if {![regexp {^(\S+)\s+(-?[0-9.]+(?:[eE][-+]?[0-9]+)?)$} $line -> key value]} {
    close $stream
    fail "cannot read the line '$line' of $::env(HANDOFF_REFERENCE)"
  }
  dict set expected $key $value
}
close $stream
foreach side {setup hold} {
  if {![dict exists $expected ${side}_slack_${mode}_${corner}_ns]} {
    fail "$::env(HANDOFF_REFERENCE) has no ${side}_slack_${mode}_${corner}_ns"
  }
}

# A chip session has neither the sign-off's procedures nor any other file of this block.
set stream [open $::env(HANDOFF_SDC)]
set text [read $stream]
close $stream
foreach line [split $text \n] {
  if {[regexp {^\s*source\M|\m(at_mean_arrival|mean_clock_arrival)\M} $line]} {
    fail "$::env(HANDOFF_SDC) still calls '[string trim $line]'"
  }
}

# the hand-off views and the kit's Liberty of this corner, with the clock gates as the
# sign-off reads them
if {[catch {
  source $::env(FLOW_SETUP)
  source $root/flow/lib/kit.tcl
  suppress_msg 1212
  foreach lib [concat [cell_libraries $corner [concat $logic_flavors $fixed_flavors]] [macro_libraries]] {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set lib $::env(HANDOFF_LIBERTY)/[file tail $lib]
    }
    read_liberty $lib
  }
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $design
  read_sdc $::env(HANDOFF_SDC)
  read_spef $::env(HANDOFF_SPEF)
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
  set measured [dict create \
    setup [expr {[sta::worst_slack_cmd max] * 1e9}] \
    hold [expr {[sta::worst_slack_cmd min] * 1e9}]]
} message]} {
  fail "the session stopped: $message"
}

# within 1 ps of the reference
set tolerance 0.001
set failed {}
puts [format "%-6s %12s %12s %10s" check "ns" "reference" "ps apart"]
foreach side {setup hold} {
  set value [dict get $measured $side]
  set wanted [dict get $expected ${side}_slack_${mode}_${corner}_ns]
  if {abs($value) > 1e3} {
    lappend failed "no $side path is timed"
    continue
  }
  set apart [expr {($value - $wanted) * 1e3}]
  puts [format "%-6s %12.6f %12.6f %10.3f" $side $value $wanted $apart]
  if {abs($value - $wanted) > $tolerance} {
    lappend failed [format "%s %.3f ps against %.3f ps" $side [expr {$value * 1e3}] [expr {$wanted * 1e3}]]
  }
}
if {[llength $failed]} {
  fail [join $failed ", "]
}
puts [format "check_handoff_timing: PASS (%s %s): setup %.3f ps, hold %.3f ps, each within 1 ps of the reference" \
  $handoff $corner [expr {[dict get $measured setup] * 1e3}] [expr {[dict get $measured hold] * 1e3}]]
