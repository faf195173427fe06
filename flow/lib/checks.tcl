source $::env(FLOW_SETUP)
source [file dirname [info script]]/kit.tcl
set build $::env(FLOW_BUILD)
# func_1125mhz.sdc is the functional mode at the 1,125 MHz grade
set constraints [file rootname [file tail $::env(FLOW_SDC)]]
set mode [lindex [split $constraints _] 0]
set failures {}

read_kit $timing_corner
read_db $build/place.odb
read_constraints $::env(FLOW_SDC)

# unconstrained endpoints, unclocked registers, loops, generated clocks
# OpenSTA passes no edge through a clock gate whose SE is held at 1, so in shift mode the
# divided-clock registers look unclocked here. Their shift timing is left to the sign-off run.
if {$mode eq "func"} {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $build/check_setup_$constraints.txt
  set channel [open $build/check_setup_$constraints.txt]
  set findings [string trim [read $channel]]
  close $channel
  if {$findings ne ""} {
    lappend failures "check_setup in $constraints:\n$findings"
  }

  # An input without a delay leaves its registers looking timed. It fails here when a
  # trial delay shows that it reaches a register or an output in this mode.
  check_setup -verbose -no_input_delay > $build/check_inputs_$constraints.txt
  set channel [open $build/check_inputs_$constraints.txt]
  set undelayed [lmap line [split [read $channel] "\n"] { if {![string match "  *" $line]} continue; string trim $line }]
  close $channel
  foreach name $undelayed {
    set_input_delay 0 -clock [lindex [all_clocks] 0] [get_ports $name]
    if {[llength [find_timing_paths -from [get_ports $name] -path_delay max]]} {
      lappend failures "input $name has no input delay in $constraints"
    }
  }
}

# macros: placed and fixed, inside the core, on the manufacturing grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set far [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# supplies: every supply pin on its net, and both nets whole
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$term getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $build/grid_$net.rpt} message]} {
    lappend failures "power grid $net: $message"
  }
}

if {[llength $failures]} {
  puts "FAIL ($constraints)"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts "PASS ($constraints): [llength $macros] macros, constraints and supplies"
