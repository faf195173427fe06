source $::env(FLOW_SETUP)
source [file dirname [info script]]/kit.tcl
set build $::env(FLOW_BUILD)

read_kit $timing_corner
read_db $build/eco_buffer.odb

# nets of the pins that stopped an earlier try
set block [ord::get_db_block]
set pins [open $build/eco_route.pins]
while {[gets $pins name] >= 0} {
  if {[string match PIN/* $name]} {
    set term [$block findBTerm [string range $name 4 end]]
  } else {
    set term [$block findITerm $name]
  }
  if {$term eq "NULL"} {
    error "route_eco: no pin $name in eco_buffer.odb"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    error "route_eco: $name is on no net"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "route_eco: wires of [$net getName] removed for $name"
}
close $pins

# A spine net whose pins share a gcell row must run along that row on M6. The global
# router can leave such a net a staircase of M6 rows and M7 jogs (run 29), which the clock
# layer check rejects, so its M6 and M7 guides are replaced by one M6 guide along the row
# of its pins, the via stack guides at its pins are kept, and its wires are routed again.
set m6 [[ord::get_db_tech] findLayer M6]
foreach net [$block getNets] {
  if {![string match clkspine_net_* [$net getName]]} {
    continue
  }
  set ends {}
  foreach iterm [$net getITerms] {
    set cell [[$iterm getInst] getBBox]
    lappend ends [list [$cell xMin] [$cell xMax] [expr {([$cell yMin] + [$cell yMax]) / 2}]]
  }
  set rows {}
  set end_rows {}
  set x_low inf
  set x_high -inf
  foreach guide [$net getGuides] {
    if {[$guide getLayer] ne $m6} {
      continue
    }
    set box [$guide getBox]
    set via_layer [$guide getViaLayer]
    set row [list [$box yMin] [$box yMax]]
    if {$row ni $rows} {
      lappend rows $row
    }
    set x_low [expr {min($x_low, [$box xMin])}]
    set x_high [expr {max($x_high, [$box xMax])}]
    foreach end $ends {
      lassign $end cell_low cell_high y
      if {$cell_low <= [$box xMax] && [$box xMin] <= $cell_high && [$box yMin] <= $y && $y <= [$box yMax]} {
        lappend end_rows $row
      }
    }
  }
  set end_rows [lsort -unique $end_rows]
  if {[llength $rows] < 2 || [llength $end_rows] != 1} {
    continue
  }
  lassign [lindex $end_rows 0] y_low y_high
  set m7 [[ord::get_db_tech] findLayer M7]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set stack 0
    foreach end $ends {
      lassign $end cell_low cell_high y
      if {$cell_low <= [$box xMax] && [$box xMin] <= $cell_high && [$box yMin] <= $y && $y <= [$box yMax]} {
        set stack 1
      }
    }
    if {[$guide getLayer] in [list $m6 $m7] || !$stack} {
      odb::dbGuide_destroy $guide
    }
  }
  odb::dbGuide_create $net $m6 $via_layer [odb::new_Rect $x_low $y_low $x_high $y_high] 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts [format "route_eco: %s guided along M6 at y = %.2f to %.2f um in place of %d rows" [$net getName] \
    [expr {$y_low / 1000.0}] [expr {$y_high / 1000.0}] [llength $rows]]
}

# detailed route and antennas
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
puts "route_eco: [detailed_route_num_drvs] violations left, see $build/eco_route_drc.rpt"
if {[check_antennas -report_file $build/eco_route_antennas.txt]} {
  error "route_eco: antenna violations, see $build/eco_route_antennas.txt"
}

write_db $build/$::env(ECO_END).odb
