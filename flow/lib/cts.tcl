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
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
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

# trunk
# clk_core runs east from its mux along the centre line on a chain of trunk buffers. Each
# drives the next one and the tap buffers of its segment, and each tap drives the sinks
# of its band, so the tree builder builds only the trees below the taps. A buffer that
# would land on a macro moves north or south off it; the trunk wire passes over.
set tree_nets {}
if {[info exists clock_trunk_segments]} {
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
  set feed $source_net
  set tap_nets {}
  set gate_tap_nets {}
  for {set segment 0} {$segment < $clock_trunk_segments} {incr segment} {
    set trunk [odb::dbInst_create $block $trunk_master clktrunk_$segment]
    set x [expr {round([$core xMin] + $segment * $clock_trunk_taps * $band + [$trunk_master getWidth])}]
    move_to $trunk $x [clear_of_macros $x $centre_y $trunk_master]
    lappend held $trunk
    [$trunk findITerm A] connect $feed
    set feed [odb::dbNet_create $block clktrunk_net_$segment]
    $feed setSigType CLOCK
    [$trunk getFirstOutput] connect $feed
    assign_ndr -ndr clock_trunk -net [$feed getName]
    for {set index 0} {$index < $clock_trunk_taps} {incr index} {
      set tap_index [expr {$segment * $clock_trunk_taps + $index}]
      set tap [odb::dbInst_create $block $tap_master clktap_$tap_index]
      set x [expr {round([$core xMin] + ($tap_index + 0.5) * $band)}]
      move_to $tap $x [clear_of_macros $x [expr {$centre_y + $row}] $tap_master]
      lappend held $tap
      [$tap findITerm A] connect $feed
      set tap_net [odb::dbNet_create $block clktap_net_$tap_index]
      $tap_net setSigType CLOCK
      [$tap getFirstOutput] connect $tap_net
      lappend tap_nets $tap_net
      if {$clock_gate_taps} {
        set gate_tap [odb::dbInst_create $block $tap_master clkgatetap_$tap_index]
        move_to $gate_tap $x [clear_of_macros $x [expr {$centre_y - $row}] $tap_master]
        lappend held $gate_tap
        [$gate_tap findITerm A] connect $feed
        set gate_net [odb::dbNet_create $block clkgatetap_net_$tap_index]
        $gate_net setSigType CLOCK
        [$gate_tap getFirstOutput] connect $gate_net
        lappend gate_tap_nets $gate_net
      }
    }
  }
  foreach term $sinks {
    lassign [centre [$term getInst]] x y
    set tap_index [expr {min($tap_count - 1, max(0, int(($x - [$core xMin]) / $band)))}]
    set targets [expr {$clock_gate_taps && [string match ICG* [[[$term getInst] getMaster] getName]] ? $gate_tap_nets : $tap_nets}]
    $term disconnect
    $term connect [lindex $targets $tap_index]
  }
  puts [format "cts: trunk of %d buffers and %d taps on %.1f um bands, %d sinks moved to the taps" \
    $clock_trunk_segments $tap_count [expr {$band / $dbu}] [llength $sinks]]

  # the tree builder works on the tap nets, the pclk tree and every gated net only
  set tree_nets [lmap net $tap_nets {$net getName}]
  lappend tree_nets [[[[dict get $clock_muxes pclk] getFirstOutput] getNet] getName]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst getFirstOutput] getNet] ne "NULL"} {
      lappend tree_nets [[[$inst getFirstOutput] getNet] getName]
    }
  }
  puts "cts: trees below [llength $tree_nets] nets, [lrange $tree_nets 0 12]"
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus FIRM
  }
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

# Each branch is delayed by whole buffers until its latest sink is no earlier than the
# latest sink of the tree, from the root down, timed with the wires estimated. Three
# rounds correct for the load that the new buffers add.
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
  set target -inf
  foreach port_name {clk_core pclk} {
    set root [[dict get $clock_muxes $port_name] getFirstOutput]
    set latest_below [dict create]
    set target [expr {max($target, [latest [$root getNet]])}]
  }
  foreach port_name {clk_core pclk} {
    set root [[dict get $clock_muxes $port_name] getFirstOutput]
    set latest_below [dict create]
    set before $delay_index
    delay_branch [$root getNet] $target 0.0
    puts [format "cts: round %d, %s tree balanced to %.1f ps with %d delay buffers" $round $port_name $target [expr {$delay_index - $before}]]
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
