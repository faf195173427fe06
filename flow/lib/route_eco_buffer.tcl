source $::env(FLOW_SETUP)
source [file dirname [info script]]/kit.tcl
set build $::env(FLOW_BUILD)
source [file join [file dirname $::env(FLOW_SETUP)] eco.tcl]
set start $::env(ECO_START)
set end $::env(ECO_END)
file delete $build/$end.odb $build/eco_buffer.odb
if {![info exists route_adjustment]} {
  set route_adjustment 0.25
}

# hold misses left after the swaps in either mode at any corner, the largest cell where
# several sessions list a pin
set plan [dict create]
foreach mode {func shift} {
  foreach corner $eco_hold_corners {
    set misses [open $build/eco_${mode}_$corner.misses]
    while {[gets $misses line] >= 0} {
      lassign $line pin cell before after
      if {$cell eq ""} {
        puts "route_eco: $mode at $corner, $pin misses hold by $before ps and takes no delay cell"
        continue
      }
      if {![dict exists $plan $pin] ||
          [lsearch $eco_delay_cells $cell] > [lsearch $eco_delay_cells [dict get $plan $pin]]} {
        dict set plan $pin $cell
      }
    }
    close $misses
  }
}

# Functional setup at the slow corner, on the wires of the swapped database. The swaps
# changed no wire, so the shift session's parasitics serve.
read_kit $timing_corner
read_db $build/$start.odb
read_spef $build/eco_shift.spef
set mode func
source [file dirname [info script]]/route_eco_sdc.tcl
report_worst_slack -max -digits 2
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]

if {![dict size $plan] && $worst >= $eco_setup_margin} {
  file copy -force $build/$start.odb $build/$end.odb
  puts "route_eco: no hold miss under $eco_hold_margin ps at $eco_hold_corners in either mode\
    and no setup miss under $eco_setup_margin ps at $timing_corner, $start.odb passed through unchanged"
  exit
}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

proc setup_slack {pin} {
  set slack [get_property $pin slack_max]
  expr {$slack eq "" ? "INF" : $slack}
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
remove_fillers
global_route -start_incremental

# A delay cell goes in front of each failing pin. Where the pin's setup slack at the slow
# corner falls under eco_delay_setup_guard, the next smaller cell is tried, and where
# even the smallest breaks it the pin keeps its miss.
set count 0
dict for {name cell} $plan {
  set pin [get_pins $name]
  set held [setup_slack $pin]
  incr count
  insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_hold_$count -net_name eco_hold_net_$count
  set iterm [sta::sta_to_db_pin $pin]
  set buffer [[[$iterm getNet] getFirstOutput] getInst]
  set index [lsearch $eco_delay_cells $cell]
  while {[setup_slack $pin] < $eco_delay_setup_guard && $index > 0} {
    incr index -1
    replace_cell [$buffer getName] [lindex $eco_delay_cells $index]
  }
  set setup [setup_slack $pin]
  if {$setup < $eco_delay_setup_guard} {
    set net [[$buffer findITerm A] getNet]
    set inserted [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $inserted
    puts "route_eco: $name keeps its hold miss, since a delay cell leaves [format %.1f $setup] ps of setup at $timing_corner"
    continue
  }
  puts [format "route_eco: %s before %s, setup at %s %.1f ps, was %.1f" \
    [[$buffer getMaster] getName] $name $timing_corner $setup $held]
}

# Setup misses are mended by resizing alone. Rebuffering builds its trees from the global
# routes of every net, which a routed database lacks (RSZ-0074), and removing a buffer
# crashed in the same place. The kit's wire values serve only wires that are not yet routed.
source $platform/setRC.tcl
set_dont_use $dont_use
unset_dont_use [get_lib_cells $repair_flops]
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_gate_cloning -skip_pin_swap \
    -skip_buffer_removal -skip_buffering
}
report_worst_slack -max -digits 2

# Only new and resized cells move: every other placed cell is locked while they are legalised.
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    dict set changed $inst 1
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $changed $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The wires of every net on a new, moved or resized cell are routed again. A flavor swap
# keeps the layout, and its nets keep their wires.
set nets [dict create]
dict for {inst flag} $changed {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    regsub {_ASAP7_75t_(SL|L|R)$} $master {} base
    regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] {} now
    if {$base eq $now && $location eq [$inst getLocation]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets $net 1
    }
  }
}
foreach net [dict keys $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
dict for {inst flag} $changed {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $before $name]} {
    puts "route_eco: $name changed from [lindex [dict get $before $name] 0] to $master"
  } else {
    puts "route_eco: $name inserted as $master"
  }
}
puts "route_eco: [dict size $changed] cells new or changed, [dict size $nets] nets routed again"
global_route -end_incremental -congestion_report_file $build/eco_buffer_congestion.rpt
global_connect

# The detailed route runs from this database in sessions of its own (route_eco_retry.tcl).
write_db $build/eco_buffer.odb
