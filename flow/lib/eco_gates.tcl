source $::env(FLOW_SETUP)
source [file dirname [info script]]/kit.tcl
source [file join [file dirname $::env(FLOW_SETUP)] reset_eco.tcl]
set build $::env(FLOW_BUILD)
set start $::env(ECO_START_DB)
file delete $build/eco_buffer.odb $build/eco_gates.txt

read_kit $timing_corner
read_db $start
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# the reset and the buffers that repeat it
set root [$block findNet $eco_reset_net]
if {$root eq "NULL"} {
  error "eco_gates: no net $eco_reset_net in $start"
}
set tree {}
set queue [list $root]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lappend tree $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
}
puts "eco_gates: $eco_reset_net reaches its loads through [expr {[llength $tree] - 1}] buffers"

proc nearest_reset {tree x y} {
  set best {}
  foreach net $tree {
    lassign [[[$net getFirstOutput] getInst] getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  return [lindex $best 0]
}

proc add_inst {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
remove_fillers
global_route -start_incremental

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# One gate per bit, between the old next state and the D pin. The D pin of the QN-only
# scan flop takes the true next state, which the next-state check of the synthesis
# netlists shows on the flop that resets to 1.
set touched [dict create]
set added {}
set count 0
foreach {register value} $eco_reset_bits {
  set cells [get_cells -quiet "$register\$_*"]
  if {[llength $cells] != 1} {
    error "eco_gates: $register matches [llength $cells] cells"
  }
  set flop [sta::sta_to_db_inst $cells]
  set pin [$flop findITerm D]
  set old [$pin getNet]
  lassign [$flop getLocation] x y
  set reset [nearest_reset $tree $x $y]
  incr count

  set new [odb::dbNet_create $block eco_reset_d_$count]
  if {$value} {
    set gate [add_inst $eco_or_cell eco_reset_or_$count $x $y]
    [$gate findITerm A] connect $old
    [$gate findITerm B] connect $reset
    lappend added $gate
  } else {
    set inverse [odb::dbNet_create $block eco_reset_n_$count]
    set inverter [add_inst $eco_inverter_cell eco_reset_inv_$count $x $y]
    [$inverter findITerm A] connect $reset
    [$inverter findITerm Y] connect $inverse
    set gate [add_inst $eco_and_cell eco_reset_and_$count $x $y]
    [$gate findITerm A] connect $old
    [$gate findITerm B] connect $inverse
    lappend added $inverter $gate
    dict set touched $inverse 1
  }
  [$gate findITerm Y] connect $new
  $pin disconnect
  $pin connect $new
  dict set touched $old 1
  dict set touched $new 1
  dict set touched $reset 1
  puts "eco_gates: [get_full_name $cells] resets to $value through [[$gate getMaster] getName] [$gate getName],\
    reset from [$reset getName] ([[[$reset getFirstOutput] getInst] getName])"
}

# Only the new cells move: every other placed cell is locked while they are legalised.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# every start cell stays where it was, and each gate lands beside its flop
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lsearch -exact $added $inst] >= 0} {
    continue
  }
  if {![dict exists $before $name]} {
    error "eco_gates: $name was added outside the patch"
  }
  lassign [dict get $before $name] master location
  if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
    error "eco_gates: $name changed from $master at $location"
  }
}
if {[dict size $before] != [llength [$block getInsts]] - [llength $added]} {
  error "eco_gates: cells were removed"
}
set report [open $build/eco_gates.txt w]
foreach inst $added {
  set net [[$inst findITerm Y] getNet]
  set sink [lindex [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
  lassign [$inst getLocation] x y
  lassign [[$sink getInst] getLocation] sx sy
  set distance [expr {(abs($x - $sx) + abs($y - $sy)) / double($micron)}]
  if {$distance > $eco_gate_distance} {
    error "eco_gates: [$inst getName] lies [format %.2f $distance] um from [[$sink getInst] getName]"
  }
  set line [format "%s %s at (%.3f, %.3f) um, %.2f um from %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($micron)}] [expr {$y / double($micron)}] $distance [$sink getName]]
  puts "eco_gates: $line"
  puts $report "cell $line"
}

# The touched nets lose their wires and are routed again. So does the net of each pin
# that stops the detailed route with DRT-1231 in the released database.
foreach name $eco_reroute_pins {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  dict set touched [$iterm getNet] 1
}
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "eco_gates: [$net getName] routed again"
  puts $report "net [$net getName]"
}
close $report
puts "eco_gates: [llength $added] cells added, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $build/eco_gates_congestion.rpt
global_connect

# The detailed route runs from this database in sessions of its own (route_eco_retry.tcl).
write_db $build/eco_buffer.odb
