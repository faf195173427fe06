source $::env(FLOW_SETUP)
source [file dirname [info script]]/kit.tcl
set build $::env(FLOW_BUILD)
set clock_settings [file join [file dirname $::env(FLOW_SETUP)] clock.tcl]
if {[file exists $clock_settings]} {
  source $clock_settings
}
foreach {name value} {
  clock_root_buffer BUFx16f_ASAP7_75t_SL
  clock_buffers {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
  clock_wire_layer M5
  clock_cluster_size 20
  clock_cluster_diameter 50
  clock_fast_flavor SL
  clock_gate_cell_fast ICGx2_ASAP7_75t_SL
  clock_divider_gate_cell {}
  clock_gates_at_root {}
  clock_delay_buffer BUFx2_ASAP7_75t_SL
  clock_delay_step 22
  clock_delay_guard 0
  clock_distribution trunk
  clock_spine_repeaters 2
  clock_spine_channel -1
  clock_gate_clones 0
  clock_divider_counter {}
  clock_gate_fanout_cell ICGx5_ASAP7_75t_SL
  clock_gate_leaves 0
  clock_gate_leaf_fanout 6
} {
  if {![info exists $name]} {
    set $name $value
  }
}

read_kit $timing_corner
read_db $build/scan.odb
read_constraints $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use

# The platform's clock wire estimate (51 ohm/um) is far above the 19 ohm/um of M5,
# where the tree's long wires will run.
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc move_to {inst x y} {
  set master [$inst getMaster]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
}

# clock muxes beside their pins, with any buffer between, in the fast flavor
proc loads {net} {
  lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}
}
set held {}
set core [$block getCoreArea]
set clock_muxes [dict create]
foreach port_name {clk_core pclk} {
  set port [$block findBTerm $port_name]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set x [$core xMin]
  set net [$port getNet]
  while {[llength [loads $net]] == 1} {
    set inst [[lindex [loads $net] 0] getInst]
    set width [[$inst getMaster] getWidth]
    move_to $inst [expr {$x + $width / 2}] $y
    lappend held $inst
    set x [expr {$x + $width}]
    if {[regsub {_ASAP7_75t_R$} [[$inst getMaster] getName] "_ASAP7_75t_$clock_fast_flavor" fast]} {
      $inst swapMaster [[ord::get_db] findMaster $fast]
    }
    puts "cts: [$inst getName] ([[$inst getMaster] getName]) beside $port_name"
    if {![string match BUF* [[$inst getMaster] getName]]} {
      dict set clock_muxes $port_name $inst
      break
    }
    set net [[$inst getFirstOutput] getNet]
  }
}

# divider gates at the centroids of their registers
set divider_gates {}
foreach clock {clk_div2 clk_div4} {
  set gate [sta::sta_to_db_inst [get_cells -of_objects [get_property [get_clocks $clock] sources]]]
  lappend divider_gates $gate
  set sum_x 0
  set sum_y 0
  set registers [all_registers -clock $clock -edge_triggered]
  foreach register $registers {
    lassign [centre [sta::sta_to_db_inst $register]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $registers]
  move_to $gate [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
  dict set divider_count $gate [llength $registers]
  dict set divider_centroid $gate [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
  lappend held $gate
  puts [format "cts: %s at (%.1f, %.1f) um, centroid of %d registers" [$gate getName] \
    [expr {$sum_x / $count / 1000.0}] [expr {$sum_y / $count / 1000.0}] $count]
}
detailed_placement

# Synthesis maps the enable gates to the small RVT cell. They take a stronger SLVT cell
# here, because the branches behind them set the latency that the rest of the tree is
# balanced to. The divider gates change cell only when a cell is set for them, since
# the constraints may find them by their cell.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$inst ni $divider_gates && [string match ICG* $master]} {
    $inst swapMaster [[ord::get_db] findMaster $clock_gate_cell_fast]
  }
}
if {$clock_divider_gate_cell ne ""} {
  foreach gate $divider_gates {
    $gate swapMaster [[ord::get_db] findMaster $clock_divider_gate_cell]
  }
}

# The tree builder moves clock gates and muxes to the middle of their sinks unless they
# are held, so the cells placed here are held until the tree is built.
foreach inst $held {
  $inst setPlacementStatus FIRM
}

# The tree builder would put the SRAMs on a tree of their own, clocked well ahead of the
# registers that feed them. Their clock pins leave the net here and join the tree after.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] eq "CLOCK" || [[$term getMTerm] getName] eq "clk"} {
      lappend macro_clocks [list $term [$term getNet]]
      $term disconnect
    }
  }
}

# distribution
# Every tap drives the sinks of its band, 48 um of the strip by the core height, so the
# tree builder builds only the trees below the taps. A buffer that would land on a macro
# moves north or south off it, and the wire passes over. CLOCK_DISTRIBUTION=trunk builds
# release 1.0's west-fed trunk on the same database for comparison.
set tree_nets {}
set distribution $clock_distribution
if {[info exists ::env(CLOCK_DISTRIBUTION)]} {
  set distribution $::env(CLOCK_DISTRIBUTION)
}
set dbu [$block getDbUnitsPerMicron]
set mux [dict get $clock_muxes clk_core]
set source_net [[$mux getFirstOutput] getNet]
set sinks [loads $source_net]
set tap_count [expr {$clock_trunk_segments * $clock_trunk_taps}]
set band [expr {double([$core dx]) / $tap_count}]
set row [[[lindex [$block getRows] 0] getSite] getHeight]
set centre_y [expr {[$core yMin] + (([$core dy] / $row) / 2) * $row}]
set macro_boxes [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
proc clear_of_macros {x y master} {
  global macro_boxes row
  set width [$master getWidth]
  foreach box $macro_boxes {
    if {$x + $width / 2 + $row < [$box xMin] || $x - $width / 2 - $row > [$box xMax] || $y + $row < [$box yMin] || $y - $row > [$box yMax]} {
      continue
    }
    set north [expr {[$box yMax] + 2 * $row}]
    set south [expr {[$box yMin] - 2 * $row}]
    set y [expr {abs($north - $y) <= abs($y - $south) && $north < [[[ord::get_db_block] getCoreArea] yMax] ? $north : $south}]
  }
  return $y
}
create_ndr -name clock_trunk -spacing $clock_trunk_spacing
set trunk_master [[ord::get_db] findMaster $clock_trunk_buffer]
set tap_master [[ord::get_db] findMaster $clock_tap_buffer]

# A distribution buffer goes on the row and site nearest its spot, clear of fixed cells,
# and stays there for the rest of the flow, so that legalisation moves the cells around
# it instead and its wires keep their channel.
proc fixed_boxes {row_y} {
  set boxes {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && [[$inst getBBox] yMin] <= $row_y && $row_y < [[$inst getBBox] yMax]} {
      lappend boxes [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
  }
  return $boxes
}
proc row_bottom {y master} {
  global core row
  expr {[$core yMin] + round(double($y - [$master getHeight] / 2 - [$core yMin]) / $row) * $row}
}
proc row_segments {row_y} {
  set segments {}
  foreach candidate [$::block getRows] {
    set box [$candidate getBBox]
    if {[$box yMin] == $row_y} {
      lappend segments [list [$box xMin] [$box xMax] [$candidate getOrient]]
    }
  }
  return $segments
}

# A buffer outside a row segment has no rail and no tap, so the spot must lie on one.
proc firm_place {inst x y} {
  global core
  set master [$inst getMaster]
  set site [[[lindex [$::block getRows] 0] getSite] getWidth]
  set width [$master getWidth]
  set row_y [row_bottom $y $master]
  set left [expr {[$core xMin] + round(double($x - $width / 2 - [$core xMin]) / $site) * $site}]
  set boxes [fixed_boxes $row_y]
  set segments [row_segments $row_y]
  set placed 0
  for {set step 0} {$step < 400} {incr step} {
    set try [expr {$left + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site}]
    set orient ""
    foreach segment $segments {
      if {$try >= [lindex $segment 0] && $try + $width <= [lindex $segment 1]} {
        set orient [lindex $segment 2]
      }
    }
    if {$orient eq ""} {
      continue
    }
    set clear 1
    foreach box $boxes {
      if {$try < [lindex $box 1] && [lindex $box 0] < $try + $width} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set placed 1
      break
    }
  }
  if {!$placed} {
    error "cts: no free row site for [$inst getName] within 400 sites of ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
  }
  $inst setOrient $orient
  $inst setLocation $try $row_y
  $inst setPlacementStatus FIRM
}
# A distribution buffer that would land on a macro moves along its row to the nearer
# end of the gap that the macros and their halo cut in the row, taken together where
# macros abut, so that its wires keep their channel.
proc clear_along_row {x y master} {
  set width [$master getWidth]
  set segments [lsort -integer -index 0 [row_segments [row_bottom $y $master]]]
  foreach segment $segments {
    if {$x - $width / 2 >= [lindex $segment 0] && $x + $width / 2 <= [lindex $segment 1]} {
      return $x
    }
  }
  set best ""
  foreach segment $segments {
    set west [expr {[lindex $segment 0] + $width / 2}]
    set east [expr {[lindex $segment 1] - $width / 2}]
    set spot [expr {min(max($x, $west), $east)}]
    if {$best eq "" || abs($spot - $x) < abs($best - $x)} {
      set best $spot
    }
  }
  return $best
}
proc clock_buffer {name master x y input {rule ""}} {
  global block distribution_buffers
  set inst [odb::dbInst_create $block $master $name]
  firm_place $inst [clear_along_row $x $y $master] $y
  lappend distribution_buffers $inst
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block [regsub {_(\d+)$} $name {_net_\1}]]
  $net setSigType CLOCK
  [$inst getFirstOutput] connect $net
  if {$rule ne ""} {
    assign_ndr -ndr $rule -net [$net getName]
  }
  return $net
}

set distribution_buffers {}
set tap_nets {}
set gate_tap_nets {}
proc band_taps {tap_index x y feed} {
  global tap_master clock_gate_taps row tap_nets gate_tap_nets
  lappend tap_nets [clock_buffer clktap_$tap_index $tap_master $x [expr {$y + $row}] $feed]
  if {$clock_gate_taps} {
    lappend gate_tap_nets [clock_buffer clkgatetap_$tap_index $tap_master $x [expr {$y - $row}] $feed]
  }
}

if {$distribution eq "trunk"} {
  # clk_core runs east from its mux along the centre line on a chain of trunk buffers, each
  # driving the next one and the taps of its segment
  set feed $source_net
  for {set segment 0} {$segment < $clock_trunk_segments} {incr segment} {
    set x [expr {round([$core xMin] + $segment * $clock_trunk_taps * $band + [$trunk_master getWidth])}]
    set feed [clock_buffer clktrunk_$segment $trunk_master $x $centre_y $feed clock_trunk]
    for {set index 0} {$index < $clock_trunk_taps} {incr index} {
      set tap_index [expr {$segment * $clock_trunk_taps + $index}]
      band_taps $tap_index [expr {round([$core xMin] + ($tap_index + 0.5) * $band)}] $centre_y $feed
    }
  }
  puts [format "cts: trunk of %d buffers and %d taps on %.1f um bands" $clock_trunk_segments $tap_count [expr {$band / $dbu}]]
} else {
  # M6 channels between the strap pairs of the grid
  set straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6" && [$box getDX] > [$core dx] / 2} {
          lappend straps [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set channels {}
  set previous [$core yMin]
  foreach strap [lsort -integer -index 0 -unique $straps] {
    lassign $strap low high
    if {$low - $previous > 2 * $row} {
      lappend channels [list $previous $low]
    }
    set previous [expr {max($previous, $high)}]
  }
  set tree_channel 0
  foreach channel $channels {
    if {[lindex $channel 0] <= $centre_y && $centre_y < [lindex $channel 1]} {
      break
    }
    incr tree_channel
  }
  set spine_channel [expr {$tree_channel + $clock_spine_channel}]
  proc channel_middle {index} {
    lassign [lindex $::channels $index] low high
    expr {(($low + $high) / 2 / $::row) * $::row}
  }
  set tree_y [channel_middle $tree_channel]
  set spine_y [channel_middle $spine_channel]
  puts [format "cts: spine channel %.3f to %.3f um, tree channel %.3f to %.3f um" \
    {*}[lmap value [concat [lindex $channels $spine_channel] [lindex $channels $tree_channel]] {expr {$value / double($dbu)}}]]

  # spine: repeaters from the mux along the centre line to the centre node, no loads
  set centre_x [expr {round([$core xMin] + $tap_count / 2 * $band)}]
  set spine_start [expr {[$core xMin] + [$trunk_master getWidth]}]
  set feed $source_net
  for {set index 0} {$index < $clock_spine_repeaters} {incr index} {
    set x [expr {round($spine_start + $index * ($centre_x - $spine_start) / double($clock_spine_repeaters))}]
    set feed [clock_buffer clkspine_$index $trunk_master $x $spine_y $feed clock_trunk]
  }

  # balanced tree: each node drives the two nodes of the next level at half its distance,
  # down to the taps, so every tap is reached through the same wire and cells
  set nodes [list [list $centre_x [clock_buffer clknode_0 $trunk_master $centre_x $tree_y $feed clock_trunk]]]
  set node_index 1
  set half [expr {$tap_count / 4 * $band}]
  while {$half >= $band} {
    set next {}
    foreach node $nodes {
      lassign $node x net
      foreach side {-1 1} {
        set child_x [expr {round($x + $side * $half)}]
        lappend next [list $child_x [clock_buffer clknode_$node_index $trunk_master $child_x $tree_y $net clock_trunk]]
        incr node_index
      }
    }
    set nodes $next
    set half [expr {$half / 2}]
  }
  foreach node $nodes {
    lassign $node x net
    foreach side {-1 1} {
      set tap_x [expr {round($x + $side * $band / 2)}]
      band_taps [expr {int(($tap_x - [$core xMin]) / $band)}] $tap_x $tree_y $net
    }
  }
  set order [lsort -integer -indices [lmap net $tap_nets {regsub {.*_} [$net getName] {}}]]
  set tap_nets [lmap index $order {lindex $tap_nets $index}]
  set gate_tap_nets [lmap index $order {lindex $gate_tap_nets $index}]
  puts [format "cts: spine of %d repeaters to the centre node at %.1f um, %d tree nodes, %d taps on %.1f um bands" \
    $clock_spine_repeaters [expr {$centre_x / double($dbu)}] $node_index $tap_count [expr {$band / $dbu}]]
}

# sinks to the taps of their bands, clock gates to the gate taps
proc band_of {x} {
  global core band tap_count
  expr {min($tap_count - 1, max(0, int(($x - [$core xMin]) / $band)))}
}
foreach term $sinks {
  lassign [centre [$term getInst]] x y
  set targets [expr {$clock_gate_taps && [string match ICG* [[[$term getInst] getMaster] getName]] ? $gate_tap_nets : $tap_nets}]
  $term disconnect
  $term connect [lindex $targets [band_of $x]]
}
puts "cts: [llength $sinks] sinks moved to the taps"

# The divider gates and the counter that opens them sit beside the gate tap nearest the
# centroid of their domain, so a divided clock differs from the clk_core registers it
# exchanges with by the gate and its own tree only.
if {$distribution ne "trunk"} {
  set counter [lmap inst [$block getInsts] {expr {[string match $clock_divider_counter [$inst getName]] ? $inst : [continue]}}]
  foreach gate $divider_gates {
    lassign [dict get $divider_centroid $gate] x y
    set tap_index [band_of $x]
    set tap [$block findInst clkgatetap_$tap_index]
    lassign [centre $tap] tap_x tap_y
    move_to $gate $tap_x [expr {$tap_y - 2 * $row}]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect [lindex $gate_tap_nets $tap_index]
    puts [format "cts: %s beside clkgatetap_%d at (%.1f, %.1f) um" [$gate getName] $tap_index \
      [expr {$tap_x / double($dbu)}] [expr {($tap_y - 2 * $row) / double($dbu)}]]
  }
  lassign [centre [lindex $divider_gates [expr {[dict get $divider_count [lindex $divider_gates 0]] < [dict get $divider_count [lindex $divider_gates 1]]}]]] x y
  foreach inst $counter {
    move_to $inst $x [expr {$y - 2 * $row}]
    puts "cts: [$inst getName] beside the divider gates"
  }
}

# Clock gates whose registers lie in more than one band get one copy per band, on that
# band's gate tap, so that no gated branch crosses a band. A copy takes the same enable
# and test enable. The divider gates are copied too, and a gate below a divider gate
# hangs on the divider gate's copy in its own band.
proc gate_leaves {gate} {
  set leaves {}
  foreach term [loads [[$gate getFirstOutput] getNet]] {
    set inst [$term getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend leaves {*}[gate_leaves $inst]
    } else {
      lappend leaves $term
    }
  }
  return $leaves
}
proc split_gate {gate parents} {
  global block clone_count split_gates
  set output [[$gate getFirstOutput] getNet]
  set by_band [dict create]
  foreach term [gate_leaves $gate] {
    dict lappend by_band [band_of [lindex [centre [$term getInst]] 0]] $term
  }
  set direct [loads $output]
  set bands [lsort -integer [dict keys $by_band]]
  set copies [dict create]
  foreach band_index $bands {
    if {$band_index == [lindex $bands 0]} {
      set copy $gate
      set net $output
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_band$band_index"]
      foreach term [$gate getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
          [$copy findITerm [[$term getMTerm] getName]] connect [$term getNet]
        }
      }
      set net [odb::dbNet_create $block "[$output getName]_band$band_index"]
      $net setSigType CLOCK
      [$copy getFirstOutput] connect $net
      incr clone_count
    }
    dict set copies $band_index $net
    [$copy findITerm CLK] disconnect
    [$copy findITerm CLK] connect [dict get $parents $band_index]
    set terms [dict get $by_band $band_index]
    set sum_x 0
    set sum_y 0
    foreach term $terms {
      lassign [centre [$term getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    if {$gate in $::divider_gates} {
      lassign [centre [$block findInst clkgatetap_$band_index]] x y
      move_to $copy $x [expr {$y - 2 * $::row}]
    } else {
      move_to $copy [expr {round($sum_x / [llength $terms])}] [expr {round($sum_y / [llength $terms])}]
    }
  }
  if {[llength $bands] > 1} {
    lappend split_gates "[$gate getName] in bands [join $bands {, }]"
  }
  # Below a divider gate, the gates of each band hang on a copy of their own without a
  # tree, as the band's gates do on their gate tap.
  set gate_parents $copies
  if {$gate in $::divider_gates} {
    set gate_bands [lsort -unique [lmap term $direct {
      expr {[string match ICG* [[[$term getInst] getMaster] getName]] ? [band_of [lindex [centre [$term getInst]] 0]] : [continue]}
    }]]
    foreach band_index $gate_bands {
      set copy [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_gate_fanout_cell] "[$gate getName]_gates$band_index"]
      foreach term [$gate getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getMTerm] getName] ne "CLK"} {
          [$copy findITerm [[$term getMTerm] getName]] connect [$term getNet]
        }
      }
      [$copy findITerm CLK] connect [dict get $parents $band_index]
      set net [odb::dbNet_create $block "[$output getName]_gates$band_index"]
      $net setSigType CLOCK
      [$copy getFirstOutput] connect $net
      dict set gate_parents $band_index $net
      lassign [centre [$block findInst clkgatetap_$band_index]] x y
      move_to $copy $x [expr {$y - 3 * $::row}]
      incr clone_count
    }
  }
  foreach term $direct {
    set inst [$term getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      split_gate $inst $gate_parents
      continue
    }
    set band_index [band_of [lindex [centre $inst] 0]]
    if {[dict get $copies $band_index] ne $output} {
      $term disconnect
      $term connect [dict get $copies $band_index]
    }
  }
}
if {$clock_gate_clones && $distribution ne "trunk"} {
  set clone_count 0
  set split_gates {}
  set tap_parents [dict create]
  foreach net $gate_tap_nets {
    dict set tap_parents [llength [dict keys $tap_parents]] $net
  }
  set top_gates {}
  foreach net $gate_tap_nets {
    lappend top_gates {*}[lmap term [loads $net] {$term getInst}]
  }
  foreach gate $top_gates {
    split_gate $gate $tap_parents
  }
  foreach line $split_gates {
    puts "cts: $line"
  }
  puts "cts: [llength $split_gates] clock gates span more than one band, $clone_count copies added"
}

# gated branches
# The tree builder puts a root and two levels of buffers under every gate, five cells
# below the tree node against three for a register tap. Instead a gate copy on a gate tap
# drives a leaf buffer per cluster of its registers, and a gate below a divider gate gets
# a copy per cluster that drives the registers itself. Gates are copied further until
# none drives more than clock_gate_leaf_fanout leaves.
proc cluster {terms size diameter} {
  set xs [lmap term $terms {lindex [centre [$term getInst]] 0}]
  set ys [lmap term $terms {lindex [centre [$term getInst]] 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $terms]
  set parts [expr {($count + $size - 1) / $size}]
  if {$parts < 2 && $dx + $dy <= $diameter} {
    return [list $terms]
  }
  set parts [expr {max($parts, 2)}]
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -real -index 0 [lmap term $terms {list [lindex [centre [$term getInst]] $axis] $term}]]
  set cut [expr {round($count * ($parts / 2) / double($parts))}]
  set cut [expr {min(max($cut, 1), $count - 1)}]
  concat [cluster [lmap entry [lrange $sorted 0 [expr {$cut - 1}]] {lindex $entry 1}] $size $diameter] \
    [cluster [lmap entry [lrange $sorted $cut end] {lindex $entry 1}] $size $diameter]
}
proc centroid {terms} {
  set sum_x 0
  set sum_y 0
  foreach term $terms {
    lassign [centre [$term getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {round($sum_x / [llength $terms])}] [expr {round($sum_y / [llength $terms])}]
}
proc spread_gate {gate size diameter} {
  global block
  set output [[$gate getFirstOutput] getNet]
  set parts [cluster [loads $output] $size $diameter]
  set index 0
  foreach part $parts {
    if {$index == 0} {
      set copy $gate
      set net $output
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_part$index"]
      foreach term [$gate getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
          [$copy findITerm [[$term getMTerm] getName]] connect [$term getNet]
        }
      }
      set net [odb::dbNet_create $block "[$output getName]_part$index"]
      $net setSigType CLOCK
      [$copy getFirstOutput] connect $net
      foreach term $part {
        $term disconnect
        $term connect $net
      }
    }
    move_to $copy {*}[centroid $part]
    incr index
  }
  return [expr {$index - 1}]
}
set gated_nets {}
if {$clock_gate_leaves && $distribution ne "trunk"} {
  set leaf_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
  set leaf_index 0
  set gate_copies 0
  set register_gates {}
  set fanout_gates {}
  set leaf_gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [[$inst getFirstOutput] getNet] eq "NULL"} {
      continue
    }
    set below [loads [[$inst getFirstOutput] getNet]]
    if {[llength [lmap term $below {expr {[string match ICG* [[[$term getInst] getMaster] getName]] ? [continue] : $term}}]]} {
      lappend register_gates $inst
    } elseif {[llength $below]} {
      lappend fanout_gates $inst
    }
  }
  set cluster_diameter [expr {$clock_cluster_diameter * $dbu}]
  foreach gate $register_gates {
    set parent [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]
    if {[string match ICG* [[$parent getMaster] getName]]} {
      incr gate_copies [spread_gate $gate $clock_cluster_size $cluster_diameter]
      continue
    }
    lappend leaf_gates $gate
    set output [[$gate getFirstOutput] getNet]
    set registers [lmap term [loads $output] {expr {[string match ICG* [[[$term getInst] getMaster] getName]] ? [continue] : $term}}]
    foreach part [cluster $registers $clock_cluster_size $cluster_diameter] {
      set leaf [odb::dbInst_create $block $leaf_master clkbuf_leaf_gate_$leaf_index]
      move_to $leaf {*}[centroid $part]
      set net [odb::dbNet_create $block clknet_leaf_gate_$leaf_index]
      $net setSigType CLOCK
      [$leaf getFirstOutput] connect $net
      foreach term $part {
        $term disconnect
        $term connect $net
      }
      [$leaf findITerm A] connect $output
      incr leaf_index
    }
  }
  foreach gate [concat $leaf_gates $fanout_gates] {
    incr gate_copies [spread_gate $gate $clock_gate_leaf_fanout inf]
  }
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gated_nets [[$inst getFirstOutput] getNet]
    }
  }
  puts "cts: [llength $leaf_gates] gates on $leaf_index leaf buffers, [expr {[llength $register_gates] - [llength $leaf_gates]}] on their registers, $gate_copies copies added"
}

# the tree builder works on the tap nets, the pclk tree and any gated net left without leaves
set tree_nets [lmap net $tap_nets {$net getName}]
lappend tree_nets [[[[dict get $clock_muxes pclk] getFirstOutput] getNet] getName]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [[$inst getFirstOutput] getNet] eq "NULL"
      || [[$inst getFirstOutput] getNet] in $gated_nets} {
    continue
  }
  set net [[$inst getFirstOutput] getNet]
  if {[llength [lmap term [loads $net] {expr {[string match ICG* [[[$term getInst] getMaster] getName]] ? [continue] : $term}}]]} {
    lappend tree_nets [$net getName]
  }
}
puts "cts: trees below [llength $tree_nets] nets, [lrange $tree_nets 0 12]"
detailed_placement
foreach inst $held {
  $inst setPlacementStatus FIRM
}

# The tree builder balances the divider gates badly while they start generated clocks,
# so it sees them as plain gates of clk_core, which they are. The next stage reads the
# constraints afresh.
delete_generated_clock [get_clocks {clk_div2 clk_div4}]
set tree_options {}
if {[llength $tree_nets]} {
  set tree_options [list -clk_nets $tree_nets]
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets {*}$tree_options

foreach inst $held {
  $inst setPlacementStatus PLACED
}

proc sink_loads {net} {
  lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}
}
proc bypass {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer getFirstOutput] getNet]
  set loads [lmap term [$output getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  odb::dbInst_destroy $buffer
  foreach term $loads {
    $term disconnect
    $term connect $input
  }
  if {![$output getITermCount] && ![$output getBTermCount]} {
    odb::dbNet_destroy $output
  }
}

# The tree builder balances the gated branches against the register tree with the new
# nets still unloaded by wire, so its delay buffers come out too long here and make every
# register later than the slowest gated branch. They are taken out.
set removed 0
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    bypass $inst
    incr removed
  }
}

# A gated net that drives a single gate below it gets a tree of its own all the same.
# Tree buffers with one nearby buffer or gate as their load are taken out too.
set bypassed 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [[$inst getFirstOutput] getNet]
  set loads [lmap term [$output getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  if {[llength $loads] != 1} {
    continue
  }
  set load [[lindex $loads 0] getInst]
  if {![regexp {^(BUF|ICG)} [[$load getMaster] getName]]} {
    continue
  }
  lassign [centre $inst] x y
  lassign [centre $load] load_x load_y
  if {abs($x - $load_x) + abs($y - $load_y) < 30000} {
    bypass $inst
    incr bypassed
  }
}

# The tree builder puts a root buffer behind each tap, which is a buffer of the same
# size, so the tap drives the first level itself.
foreach net [expr {$distribution eq "trunk" ? {} : $tap_nets}] {
  set below [loads $net]
  if {[llength $below] == 1 && [string match clkbuf_* [[[lindex $below 0] getInst] getName]]} {
    bypass [[lindex $below 0] getInst]
    incr bypassed
  }
}
puts "cts: $removed delay buffers and $bypassed single-load buffers taken out"

# The tree builder hangs the divider gates two levels down the clk_core tree, and the
# registers behind them then set the latency that every other branch is delayed to. The
# gates named here are taken up to the output of their tree's root buffer, and buffers
# left without a load go.
proc driver_of {net} {
  set term [$net getFirstOutput]
  expr {$term eq "NULL" ? "" : [$term getInst]}
}
foreach clock {clk_div2 clk_div4} gate $divider_gates {
  if {$clock ni $clock_gates_at_root} {
    continue
  }
  set clock_term [$gate findITerm CLK]
  set old [$clock_term getNet]
  set top $old
  while {[set driver [driver_of $top]] ne "" && [string match clkbuf_* [$driver getName]]} {
    set above [[$driver findITerm A] getNet]
    set above_driver [driver_of $above]
    if {$above_driver eq "" || ![string match clkbuf_* [$above_driver getName]]} {
      break
    }
    set top $above
  }
  if {$top eq $old} {
    continue
  }
  $clock_term disconnect
  $clock_term connect $top
  puts "cts: [$gate getName] moved up to [$top getName]"
  set net $old
  while {[llength [sink_loads $net]] == 0 && [set driver [driver_of $net]] ne "" && [string match clkbuf_* [$driver getName]]} {
    set above [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $above
  }
}

# leaf nets below a net, through tree buffers only
proc register_leaves {net} {
  set leaves {}
  set has_registers 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal] && [[$term getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      set has_registers 1
    } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend leaves {*}[register_leaves [$output getNet]]
      }
    }
  }
  if {$has_registers} {
    lappend leaves $net
  }
  return $leaves
}

# Each SRAM gets a buffer of its own beside its clock pin, fed from the net above the
# nearest register leaf, so that it is clocked with the registers around it.
set index 0
foreach entry $macro_clocks {
  lassign $entry term root
  lassign [centre [$term getInst]] x y
  set best ""
  set best_distance inf
  foreach leaf [register_leaves $root] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [centre [$driver getInst]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best [$driver getInst]
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_macro_$index]
  set pin_box [$term getBBox]
  move_to $buffer [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer getFirstOutput] connect $net
  $term connect $net
  puts [format "cts: %s/clk on %s, beside %s" [[$term getInst] getName] [$buffer getName] [$best getName]]
  incr index
}

# The tree builder leaves some leaf nets with sinks far beyond the cluster diameter, whose
# far sinks then see slow clock edges. Their sinks are cut at the widest gap along x until
# each part fits, and every part but the first gets a copy of the leaf buffer at its
# centroid, fed from the same net.
proc sink_span {terms} {
  set xs [lmap term $terms {lindex [centre [$term getInst]] 0}]
  set ys [lmap term $terms {lindex [centre [$term getInst]] 1}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}
proc split_sinks {terms limit} {
  if {[llength $terms] < 2 || [sink_span $terms] <= $limit} {
    return [list $terms]
  }
  set sorted [lsort -command {apply {{a b} {
    expr {[lindex [centre [$a getInst]] 0] - [lindex [centre [$b getInst]] 0]}
  }}} $terms]
  set cut 1
  set widest -1
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set gap [expr {[lindex [centre [[lindex $sorted $index] getInst]] 0] - [lindex [centre [[lindex $sorted [expr {$index - 1}]] getInst]] 0]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $limit] [split_sinks [lrange $sorted $cut end] $limit]
}
set split_index 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set net [[$inst getFirstOutput] getNet]
  set parts [split_sinks [sink_loads $net] [expr {$clock_cluster_diameter * 1000}]]
  if {[llength $parts] < 2} {
    continue
  }
  foreach part $parts {
    set sum_x 0
    set sum_y 0
    foreach term $part {
      lassign [centre [$term getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {round($sum_x / [llength $part])}]
    set y [expr {round($sum_y / [llength $part])}]
    if {$part eq [lindex $parts 0]} {
      move_to $inst $x $y
      continue
    }
    set buffer [odb::dbInst_create $block [$inst getMaster] clkbuf_split_$split_index]
    move_to $buffer $x $y
    [$buffer findITerm A] connect [[$inst findITerm A] getNet]
    set part_net [odb::dbNet_create $block clknet_split_$split_index]
    $part_net setSigType CLOCK
    [$buffer getFirstOutput] connect $part_net
    foreach term $part {
      $term disconnect
      $term connect $part_net
    }
    incr split_index
  }
  puts "cts: [$inst getName] split into [llength $parts] parts"
}

estimate_parasitics -placement
write_db $build/cts_unpadded.odb

# Each branch is delayed by whole buffers until its latest sink is no earlier than the
# balance target, from the root down, timed with the wires estimated. Three rounds
# correct for the load that the new buffers add. The target is the latest sink that no
# delay buffer stands above, less clock_delay_guard: a target read from every sink would
# follow the branches that the buffers themselves made late, and did (329.4 to 333.1 ps
# over three rounds in run 20). The guard allows for the delay buffers keeping their
# estimated delay after routing while the wires that they balance shrink: on run 20's
# routed database, padded registers stood up to 9.8 ps later than the latest register
# without a delay buffer (293.6 against 283.8 ps at SS).
set_propagated_clock [all_clocks]
set delay_master [[ord::get_db] findMaster $clock_delay_buffer]
set delay_index 0
proc tree_cell {inst} {
  regexp {^(BUF|ICG|CKINV)} [[$inst getMaster] getName]
}
proc latest {net} {
  global latency latest_below
  if {[dict exists $latest_below $net]} {
    return [dict get $latest_below $net]
  }
  set found -inf
  foreach term [sink_loads $net] {
    set inst [$term getInst]
    set name "[string map {\\ {}} [$inst getName]]/[[$term getMTerm] getName]"
    if {[dict exists $latency $name]} {
      set found [expr {max($found, [dict get $latency $name])}]
    } elseif {[tree_cell $inst] && [$inst getFirstOutput] ne "NULL" && [[$inst getFirstOutput] getNet] ne "NULL"} {
      set found [expr {max($found, [latest [[$inst getFirstOutput] getNet]])}]
    }
  }
  dict set latest_below $net $found
  return $found
}
proc latest_unpadded {net} {
  global latency
  set found -inf
  foreach term [sink_loads $net] {
    set inst [$term getInst]
    if {[string match clkdelay_* [$inst getName]]} {
      continue
    }
    set name "[string map {\\ {}} [$inst getName]]/[[$term getMTerm] getName]"
    if {[dict exists $latency $name]} {
      set found [expr {max($found, [dict get $latency $name])}]
    } elseif {[tree_cell $inst] && [$inst getFirstOutput] ne "NULL" && [[$inst getFirstOutput] getNet] ne "NULL"} {
      set found [expr {max($found, [latest_unpadded [[$inst getFirstOutput] getNet]])}]
    }
  }
  return $found
}
proc delay_branch {net target added} {
  global delay_master delay_index clock_delay_step
  foreach term [sink_loads $net] {
    set inst [$term getInst]
    if {![tree_cell $inst] || [$inst getFirstOutput] eq "NULL" || [[$inst getFirstOutput] getNet] eq "NULL"} {
      continue
    }
    set below [[$inst getFirstOutput] getNet]
    set late [latest $below]
    if {$late == -inf} {
      continue
    }
    set count [expr {int(floor(($target - $late - $added) / $clock_delay_step))}]
    for {set index 0} {$index < $count} {incr index} {
      set buffer [odb::dbInst_create [ord::get_db_block] $delay_master clkdelay_$delay_index]
      lassign [centre $inst] x y
      move_to $buffer $x $y
      set feed [odb::dbNet_create [ord::get_db_block] clkdelay_net_$delay_index]
      $feed setSigType CLOCK
      [$buffer findITerm A] connect [$term getNet]
      [$buffer getFirstOutput] connect $feed
      $term disconnect
      $term connect $feed
      incr delay_index
    }
    delay_branch $below $target [expr {$added + max($count, 0) * $clock_delay_step}]
  }
}
foreach round {1 2 3} {
  estimate_parasitics -placement
  set latency [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property $pin arrival_max_rise] ne ""} {
      dict set latency [get_full_name $pin] [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    }
  }
  # In shift mode scan_clk drives both trees, and the APB fields cross from the pclk tree
  # to the clk_core tree as plain paths. The pclk tree is therefore delayed to the
  # clk_core tree's latency, which costs nothing against its 10 ns period.
  set latest_sink -inf
  foreach port_name {clk_core pclk} {
    set root [[dict get $clock_muxes $port_name] getFirstOutput]
    set latest_sink [expr {max($latest_sink, [latest_unpadded [$root getNet]])}]
  }
  set target [expr {$latest_sink - $clock_delay_guard}]
  foreach port_name {clk_core pclk} {
    set root [[dict get $clock_muxes $port_name] getFirstOutput]
    set latest_below [dict create]
    set before $delay_index
    delay_branch [$root getNet] $target 0.0
    puts [format "cts: round %d, %s tree balanced to %.1f ps (latest unpadded sink %.1f ps) with %d delay buffers" $round $port_name $target $latest_sink [expr {$delay_index - $before}]]
  }
}

# legal placement
estimate_parasitics -placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build/cts.odb
report_clock_latency -digits 1 > $build/cts_clocks.txt
report_clock_skew -digits 1 >> $build/cts_clocks.txt
