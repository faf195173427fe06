set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
foreach name {FAULT_INPUT FAULT_OUTPUT FLOW_SETUP} {
  if {![info exists ::env($name)]} {
    puts "slow_clock_branch: FAIL, $name is not set"
    exit 1
  }
}
source $::env(FLOW_SETUP)
source $root/flow/lib/kit.tcl

# The delay is measured at the fast corner, where it is smallest.
read_kit FF
read_db $::env(FAULT_INPUT)
set ::clock_tree_built 1
read_constraints $root/constraints/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# a clk_core leaf: a tree buffer that drives only clk_core register clock pins
set divided [dict create]
foreach clock {clk_div2 clk_div4} {
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    dict set divided [[sta::sta_to_db_pin $pin] getId] $clock
  }
}
set core [dict create]
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  set term [sta::sta_to_db_pin $pin]
  if {![dict exists $divided [$term getId]]} {
    dict set core [$term getId] $pin
  }
}
set leaf ""
foreach id [lsort -integer [dict keys $core]] {
  set net [[sta::sta_to_db_pin [dict get $core $id]] getNet]
  set driver ""
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    } else {
      lappend loads $term
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set outside [lmap term $loads {expr {[dict exists $core [$term getId]] ? [continue] : $term}}]
  if {![llength $outside]} {
    set leaf $net
    set sink [dict get $core [[lindex $loads 0] getId]]
    break
  }
}
if {$leaf eq ""} {
  puts "slow_clock_branch: FAIL, no clk_core leaf net driven by a buffer"
  exit 1
}
proc latency {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}
set before [latency $sink]

# The leaf's routed wire would no longer match its pins, so it is removed. The leaf and
# the new nets carry no parasitics, and the rest of the design keeps its wires.
if {[$leaf getWire] ne "NULL"} {
  odb::dbWire_destroy [$leaf getWire]
}

# delay buffers between the leaf's driver and its registers, until they are 100 ps late
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set location [[[lindex $loads 0] getInst] getLocation]
set feed $leaf
set count 0
while {[latency $sink] - $before < 100.0 && $count < 20} {
  set buffer [odb::dbInst_create $block $master slow_clock_buffer_$count]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block slow_clock_net_$count]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $output
  foreach term $loads {
    $term disconnect
    $term connect $output
  }
  set feed $output
  incr count
}
set delay [expr {[latency $sink] - $before}]
if {$delay < 100.0} {
  puts [format "slow_clock_branch: FAIL, %d buffers delay %s by only %.1f ps" $count [$leaf getName] $delay]
  exit 1
}
puts [format "slow_clock_branch: %d buffers on %s, %d registers %.1f ps later at FF" \
  $count [$leaf getName] [llength $loads] $delay]
write_db $::env(FAULT_OUTPUT)
