source flow/menkent_tcr/setup.tcl
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set placed [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "$build/place.odb"}]
set failures {}
set checked 0

proc expect {condition message} {
  incr ::checked
  if {![uplevel 1 [list expr $condition]]} {
    lappend ::failures [uplevel 1 [list subst $message]]
  }
}

proc open_block {path} {
  if {![file exists $path]} {
    puts "FAIL: $path is missing"
    exit 1
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  return [[$database getChip] getBlock]
}

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc physical {master} {
  expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}}
}

proc layer_number {name} {
  regsub {^M} $name {}
}

# targets of the specification
set target_utilization 52.0
set utilization_tolerance 2.0
set target_aspect 5.0
set target_die {384.75 76.95}
set channel [open signoff/menkent_tcr.limits.toml]
regexp {top_layer\s*=\s*"(\w+)"} [read $channel] -> top_layer
close $channel

# utilization at the floorplan, synthesized cells and macros over the core
set block [open_block $build/floorplan.odb]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[physical $master]} continue
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ([microns [$core dx]] * [microns [$core dy]])}]
expect {abs($utilization - $target_utilization) <= $utilization_tolerance} \
  {utilization at the floorplan is [format %.1f $utilization]%, not $target_utilization +- $utilization_tolerance%}

# outline
set block [open_block $placed]
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
lassign $target_die target_width target_height
expect {[$die xMin] == 0 && [$die yMin] == 0 && [$die dx] == round($target_width * $dbu) && [$die dy] == round($target_height * $dbu)} \
  {the die is [microns [$die dx]] x [microns [$die dy]] um, not the frozen $target_width x $target_height um}
expect {[$core xMin] == round($core_margin * $dbu) && [$core yMin] == round($core_margin * $dbu) && [$die xMax] - [$core xMax] == round($core_margin * $dbu) && [$die yMax] - [$core yMax] == round($core_margin * $dbu)} \
  {the core is not the die less $core_margin um on each side}
expect {abs($aspect - $target_aspect) <= 0.01 * $target_aspect} \
  {the die is [format %.3f $aspect]:1, not $target_aspect:1 with the long axis east-west}

# routing layers of the flow and of the pins
foreach {setting range} [list signal_layers $signal_layers clock_layers $clock_layers] {
  lassign [split $range -] bottom top
  expect {[layer_number $top] <= [layer_number $top_layer] && [layer_number $bottom] >= 1} \
    {$setting is $range, outside M1-$top_layer}
}
foreach layer $pin_layers {
  expect {[layer_number $layer] <= [layer_number $top_layer]} {signal pins on $layer, above $top_layer}
}
# A routed wire is read from its encoding, since its shape iterator is not in Tcl. A
# segment lies on the layer of the path that starts it or of the via that it leaves.
set tech [[$block getDb] getTech]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set layers {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    set data [$wire getData $index]
    switch [expr {[$wire getOpcode $index] & 31}] {
      0 - 1 - 13 { lappend layers [[odb::dbTechLayer_getTechLayer $tech $data] getName] }
      7 { lappend layers [[[odb::dbVia_getVia $block $data] getTopLayer] getName] }
      8 { lappend layers [[[odb::dbTechVia_getTechVia $tech $data] getTopLayer] getName] }
    }
  }
  foreach layer [lsort -unique $layers] {
    expect {[layer_number $layer] <= [layer_number $top_layer]} {net [$net getName] is routed on $layer}
  }
}

# pin sides: west from north to south APB, samples, scan; east the symbols; none north or south
set west_groups {{apb_* pclk presetn} {sample_* clk_core rst_n} {scan_*}}
set east_groups {{symbol_*}}
set group_rows [dict create]
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set box [[lindex [$term getBPins] 0] getBBox]
  set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : [$box yMin] <= [$die yMin] ? "south" : "north"}]
  set wanted ""
  foreach groups [list $west_groups $east_groups] edge {west east} {
    foreach group $groups {
      foreach pattern $group {
        if {[string match $pattern $name]} {
          set wanted $edge
          dict lappend group_rows $group [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  expect {$side eq $wanted} {pin $name is on the $side edge, not the [expr {$wanted eq "" ? "planned" : $wanted}] edge}
  set layer [[[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer] getName]
  expect {[layer_number $layer] <= [layer_number $top_layer]} {pin $name is on $layer}
}
foreach {upper lower} [list [lindex $west_groups 0] [lindex $west_groups 1] [lindex $west_groups 1] [lindex $west_groups 2]] {
  expect {[tcl::mathfunc::min {*}[dict get $group_rows $upper]] > [tcl::mathfunc::max {*}[dict get $group_rows $lower]]} \
    {west pins $upper are not all north of $lower}
}

# macros
proc macros_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc box_of {inst} {
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }
}

# coefficient banks: a column on the centre line, pins east, about 5 um apart
set banks [macros_of $bank_master]
expect {[llength $banks] == 4} {[llength $banks] coefficient banks, not 4}
set centre [microns [expr {([$core yMin] + [$core yMax]) / 2}]]
set previous ""
set column_bottom 1e9
set column_top -1e9
foreach bank $banks {
  lassign [box_of $bank] left bottom right top
  expect {[$bank getOrient] eq "MY"} {bank [$bank getName] is [$bank getOrient], so its pins do not face east}
  if {$previous ne ""} {
    lassign [box_of $previous] previous_left previous_bottom
    expect {abs($left - $previous_left) < 0.01} {banks [$previous getName] and [$bank getName] are not in one column}
    expect {$previous_bottom - $top >= 4.0 && $previous_bottom - $top <= 6.0} \
      {banks [$previous getName] and [$bank getName] are [format %.2f [expr {$previous_bottom - $top}]] um apart}
  }
  set column_bottom [expr {min($column_bottom, $bottom)}]
  set column_top [expr {max($column_top, $top)}]
  set previous $bank
}
expect {abs(($column_bottom + $column_top) / 2 - $centre) <= 1.0} {the bank column is off the centre line}

# trig tables: two back-to-back pairs, X at the north edge, Y at the south edge and further east
set tables [macros_of $table_master]
expect {[llength $tables] == 4} {[llength $tables] trig tables, not 4}
foreach {first second} $tables edge {north south} {
  lassign [box_of $first] first_left first_bottom first_right first_top
  lassign [box_of $second] second_left second_bottom second_right second_top
  expect {[$first getOrient] eq "R0" && [$second getOrient] eq "MY"} \
    {tables [$first getName] and [$second getName] are [$first getOrient] and [$second getOrient], not back to back}
  expect {$second_left - $first_right >= 0 && $second_left - $first_right < 0.1 && abs($first_bottom - $second_bottom) < 0.01} \
    {tables [$first getName] and [$second getName] do not abut}
  if {$edge eq "north"} {
    expect {[microns [$core yMax]] - $first_top < 1.0} {the X tables are not against the north edge}
    set x_pair_right $second_right
  } else {
    expect {$first_bottom - [microns [$core yMin]] < 1.0} {the Y tables are not against the south edge}
    expect {$first_left >= $x_pair_right} {the Y tables are not east of the X tables}
  }
}

# keep-outs: no row and no cell within the halo of a macro
lassign $macro_halo halo_x halo_y
foreach macro [concat $banks $tables] {
  lassign [box_of $macro] left bottom right top
  set keep_out [list [expr {$left - $halo_x + 0.01}] [expr {$bottom - $halo_y + 0.01}] [expr {$right + $halo_x - 0.01}] [expr {$top + $halo_y - 0.01}]]
  foreach row [$block getRows] {
    set box [$row getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }] row_left row_bottom row_right row_top
    expect {$row_right <= [lindex $keep_out 0] || $row_left >= [lindex $keep_out 2] || $row_top <= [lindex $keep_out 1] || $row_bottom >= [lindex $keep_out 3]} \
      {row [$row getName] enters the keep-out of [$macro getName]}
  }
}
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical $master]} continue
  lassign [box_of $inst] left bottom right top
  set x [expr {($left + $right) / 2}]
  set y [expr {($bottom + $top) / 2}]
  foreach macro [concat $banks $tables] {
    lassign [box_of $macro] macro_left macro_bottom macro_right macro_top
    if {$x > $macro_left && $x < $macro_right && $y > $macro_bottom && $y < $macro_top} {
      incr intruders
    }
  }
}
expect {$intruders == 0} {$intruders cells lie on macros}

if {[llength $failures]} {
  puts "FAIL: [llength $failures] of $checked floorplan checks on $placed"
  foreach failure [lrange $failures 0 19] {
    puts "  $failure"
  }
  exit 1
}
puts [format "PASS: %d floorplan checks on %s (utilization %.1f%%, die %.2f:1, %d macros)" \
  $checked $placed $utilization $aspect [expr {[llength $banks] + [llength $tables]}]]
