# usage: MODEL_CHECK_SIDE=model|flat MODEL_CHECK_CORNER=SS|FF MODEL_CHECK_VIEWS=<views folder>
#   MODEL_CHECK_OUT=<folder> FLOW_SETUP=flow/menkent_tcr/setup.tcl sta -exit -no_init -no_splash scripts/model_compare.tcl
# optional: MODEL_CHECK_LIB (the timing model, default the one of the corner in the views folder),
#   MODEL_CHECK_SDC (the chip's constraints, default scripts/model_compare_chip.sdc)
set root [file dirname [file dirname [file normalize [info script]]]]
foreach name {MODEL_CHECK_SIDE MODEL_CHECK_CORNER MODEL_CHECK_VIEWS MODEL_CHECK_OUT FLOW_SETUP} {
  if {![info exists ::env($name)]} {
    puts "model_compare: FAIL, $name is not set"
    exit 1
  }
}
source $::env(FLOW_SETUP)
source $root/flow/lib/kit.tcl
set side $::env(MODEL_CHECK_SIDE)
set corner $::env(MODEL_CHECK_CORNER)
set views $::env(MODEL_CHECK_VIEWS)
set out $::env(MODEL_CHECK_OUT)
set netlist $views/$design.v
set spef $views/${design}_$corner.spef
set model [expr {[info exists ::env(MODEL_CHECK_LIB)] ? $::env(MODEL_CHECK_LIB) : "$views/${design}_$corner.lib"}]
if {$side ni {model flat}} {
  puts "model_compare: FAIL, side $side is neither model nor flat"
  exit 1
}
set inputs [expr {$side eq "model" ? [list $netlist $model] : [list $netlist $spef]}]
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    puts "model_compare: FAIL, $file is missing or empty"
    exit 1
  }
}
file mkdir $out

# block ports, from the declarations of the hand-off netlist
set bits {}
set channel [open $netlist]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction msb lsb name]} {
    if {$msb eq ""} {
      dict set bits $name [list $name]
    } else {
      set members {}
      for {set index [expr {max($msb, $lsb)}]} {$index >= min($msb, $lsb)} {incr index -1} {
        lappend members "$name\[$index\]"
      }
      dict set bits $name $members
    }
    dict set directions $name $direction
  } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
}
close $channel

# Each port the chip times gets a register of its own: a launching one on the clock that
# drives the port, a capturing one on the clock that samples it. The others stay open.
set groups {
  sample  launch  clk_core  {sample_valid sample_data}
  apb_in  launch  pclk      {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_pstrb apb_pprot}
  symbol  capture clk_demap {symbol_valid symbol_data}
  phase   capture clk_core  {symbol_phase}
  apb_out capture pclk      {apb_pready apb_prdata apb_pslverr}
}
set chip_ports {clk_core pclk scan_mode scan_en}
foreach name $chip_ports {
  if {![dict exists $bits $name]} {
    puts "model_compare: FAIL, the netlist has no port $name"
    exit 1
  }
}

# chip netlist
set launch_cell DFFHQNx2_ASAP7_75t_L
set capture_cell DFFHQNx1_ASAP7_75t_L
set chip_file $out/chip_${side}_$corner.v
set chip [open $chip_file w]
puts $chip "module model_check_chip ([join $chip_ports {, }]);"
foreach name $chip_ports {
  puts $chip "  input $name;"
}
puts $chip "  wire clk_demap;"
set connections {}
set registers {}
set pin_map [open $out/chip_ports_${side}_$corner.txt w]
foreach {group role clock names} $groups {
  foreach name $names {
    if {![dict exists $bits $name]} {
      puts "model_compare: FAIL, the netlist has no port $name"
      exit 1
    }
    set expected [expr {$role eq "launch" ? "input" : "output"}]
    if {[dict get $directions $name] ne $expected} {
      puts "model_compare: FAIL, port $name is not an $expected"
      exit 1
    }
    set width [llength [dict get $bits $name]]
    puts $chip [expr {$width > 1 ? "  wire \[[expr {$width - 1}]:0\] $name;" : "  wire $name;"}]
    lappend connections ".$name\($name\)"
    foreach bit [dict get $bits $name] {
      set instance ${role}_[string map {[ _ ] {}} $bit]
      if {$role eq "launch"} {
        puts $chip "  $launch_cell $instance (.CLK($clock), .QN($bit));"
        puts $pin_map "$bit $instance/QN O $launch_cell"
      } else {
        puts $chip "  $capture_cell $instance (.CLK($clock), .D($bit));"
        puts $pin_map "$bit $instance/D I $capture_cell"
      }
      dict lappend registers $group $bit $instance
    }
  }
}
foreach name $chip_ports {
  lappend connections ".$name\($name\)"
  puts $pin_map "$name port"
}
close $pin_map
puts $chip "  ICGx4_ASAP7_75t_R divider (.CLK(clk_core), .GCLK(clk_demap));"
puts $chip "  $design block ([join $connections {, }]);"
puts $chip "endmodule"
close $chip

# The model stands in for the block as a cell. The flat side links the hand-off netlist
# and annotates it with the parasitics of the corner.
foreach lib [cell_libraries $corner [concat $logic_flavors $fixed_flavors]] {
  read_liberty $lib
}
if {$side eq "model"} {
  read_liberty $model
  if {![llength [get_lib_cells -quiet */$design]]} {
    puts "model_compare: FAIL, $model has no cell $design"
    exit 1
  }
} else {
  foreach lib [macro_libraries] {
    read_liberty $lib
  }
  read_verilog $netlist
}
read_verilog $chip_file
link_design model_check_chip

# The block's port nets join the chip's registers only through the pins of the block
# instance, where the timer does not follow the parasitics. The block's SPEF is therefore
# moved into the chip first, with each port node on the pin of its chip register.
if {$side eq "flat"} {
  set chip_spef $out/chip_$corner.spef
  if {[catch {exec python3 $root/scripts/model_compare_spef.py $spef $out/chip_ports_${side}_$corner.txt $chip_spef} message]} {
    puts "model_compare: FAIL, $message"
    exit 1
  }
  puts $message
  read_spef $chip_spef

  # A driver may go without parasitics only where its net has no load, or where it is a
  # clock of the chip, whose wires are taken as zero.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  puts $annotation
  set bare {}
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> driver] || $driver in {clk_core pclk divider/GCLK}} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins $driver]]
    if {$net in {"" NULL}} {
      continue
    }
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {[$pin is_leaf] && [get_property $pin direction] eq "input"} {
        lappend bare $driver
        break
      }
    }
    $iterator finish
  }
  if {[llength $bare]} {
    puts "model_compare: FAIL, [llength $bare] drivers without parasitics, [lindex $bare 0] first"
    exit 1
  }
}

read_sdc [expr {[info exists ::env(MODEL_CHECK_SDC)] ? $::env(MODEL_CHECK_SDC) : "$root/scripts/model_compare_chip.sdc"}]

# The flat block brings its own divided clocks, defined as in its constraints.
if {$side eq "flat"} {
  create_generated_clock -name clk_div2 -source [get_ports clk_core] -master_clock clk_core \
    -edges {1 2 5} [get_pins block/clocks.div2_gate.gate*/GCLK]
  create_generated_clock -name clk_div4 -source [get_ports clk_core] -master_clock clk_core \
    -edges {1 2 9} [get_pins block/clocks.div4_gate.gate*/GCLK]
}
set_propagated_clock [all_clocks]
report_clock_properties

# Figures in ps, for every port bit. Clock-to-output is the arrival at the capturing
# register from the launching edge, which is at 0 for every clock here. Slack is taken
# from the worst path, because the slack that the timer keeps at a pin can miss the worst
# path through it.
proc extreme {pin property reduce} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${property}_$edge]
    if {[string is double -strict $value] && abs($value) < 1e20} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return none
  }
  return [format %.1f [tcl::mathfunc::$reduce {*}$values]]
}

proc worst_slack {option pin delay} {
  set slacks {}
  foreach path [find_timing_paths $option $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      lappend slacks $slack
    }
  }
  if {![llength $slacks]} {
    return none
  }
  return [format %.1f [tcl::mathfunc::min {*}$slacks]]
}

set report [open $out/${side}_$corner.txt.new w]
foreach {group role clock names} $groups {
  set pins {}
  dict for {bit instance} [dict get $registers $group] {
    if {$role eq "launch"} {
      set pin [get_pins $instance/QN]
      set figures [list setup_slack [worst_slack -through $pin max] hold_slack [worst_slack -through $pin min]]
    } else {
      set pin [get_pins $instance/D]
      set figures [list late [extreme $pin arrival_max max] early [extreme $pin arrival_min min] \
        setup_slack [worst_slack -to $pin max] hold_slack [worst_slack -to $pin min]]
    }
    foreach {figure value} $figures {
      puts $report "$group $bit $figure $value"
    }
    lappend pins $pin
  }
  puts "\n$group, worst setup and hold paths"
  report_checks -through $pins -path_delay max -format full_clock_expanded -digits 1
  report_checks -through $pins -path_delay min -format full_clock_expanded -digits 1
}
close $report
file rename -force $out/${side}_$corner.txt.new $out/${side}_$corner.txt
puts "model_compare: $side $corner figures in $out/${side}_$corner.txt"
