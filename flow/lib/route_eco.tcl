source $::env(FLOW_SETUP)
source [file dirname [info script]]/kit.tcl
set build $::env(FLOW_BUILD)
source [file join [file dirname $::env(FLOW_SETUP)] clock.tcl]
source [file join [file dirname $::env(FLOW_SETUP)] eco.tcl]
# the mode is the name of the SDC up to its grade (func_1125mhz.sdc is func)
set mode [lindex [split [file rootname [file tail $::env(FLOW_SDC)]] _] 0]
set start $::env(ECO_START)

# one mode and one corner a session, as in the hold stages
read_kit $eco_hold_corner
read_db $build/$start.odb

# parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_$mode.spef
read_spef $build/eco_$mode.spef

source [file dirname [info script]]/route_eco_sdc.tcl
report_worst_slack -min -digits 2

# The shift session may swap a launching flop whose functional setup slack at the slow
# corner (route_eco_setup.tcl) is at least eco_flop_setup_guard. A flop swapped from LVT to
# RVT launched 28 ps later at SS on the routed database of run 7, and its data input needs
# its data earlier as well.
set flop_setup [dict create]
if {$mode eq "shift"} {
  set table [open $build/eco_flop_setup.txt]
  while {[gets $table line] >= 0} {
    dict set flop_setup {*}$line
  }
  close $table
}

# Hold is repaired first by swapping cells on the failing paths to the next slower flavor
# (SLVT to LVT, LVT to RVT), whose layout has the same size and pins, so every wire stays
# as it is. Only the misses left after that get delay cells and new wires
# (route_eco_buffer.tcl), because the detailed route that follows takes far longer than
# the swaps. A cell is swapped only while its output has this much setup slack at the
# fast corner, which keeps it off the paths that are critical at the slow corner.
set db [ord::get_db]
set slower {SL L L R}
set swapped 0
set swap_list {}
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set path_ends [find_timing_paths -path_delay min -slack_max $eco_hold_margin \
    -group_path_count 1000 -endpoint_path_count 1]
  if {![llength $path_ends]} {
    break
  }

  # data path drivers of each failing path, listed from its endpoint back to its startpoint
  set candidates {}
  foreach path_end $path_ends {
    set drivers {}
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} {
        break
      }
      if {![$pin is_driver]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[regexp {^(ICG|fakeram)} [[$inst getMaster] getName]]} {
        break
      }

      # The shift session sees only the slack of shift mode, so it takes a flop, which
      # also launches functional paths, only by the slow corner's table.
      if {$mode eq "shift" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        set name [$inst getName]
        if {![dict exists $flop_setup $name]} {
          error "route_eco: $name is missing from the slow-corner setup table"
        }
        set slack [dict get $flop_setup $name]
        if {$slack ne "INF" && $slack < $eco_flop_setup_guard} {
          break
        }
      }
      lappend drivers [list $inst [get_full_name $pin]]

      # The launching flop is the last candidate, for a flop that feeds the next SI alone.
      if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        break
      }
    }
    lappend candidates $drivers
  }
  set failing [llength $path_ends]

  # one swap a path a round, nearest the endpoint first
  set changed 0
  set taken [dict create]
  foreach drivers $candidates {
    foreach driver $drivers {
      lassign $driver inst pin_name
      set master [[$inst getMaster] getName]
      if {[dict exists $taken $inst] || ![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base flavor]} {
        continue
      }
      set replacement [$db findMaster ${base}_ASAP7_75t_[dict get $slower $flavor]]
      set setup [get_property [get_pins $pin_name] slack_max]
      if {$replacement eq "NULL" || $setup eq "" || $setup < $eco_setup_guard} {
        continue
      }
      $inst swapMaster $replacement

      # A slower flop may need its own data held longer: keep the swap only while the hold
      # slack at its data input stays above the margin.
      if {[regexp {^(SDF|DFF)} $master]} {
        set held [get_property [sta::find_pin "[$inst getName]/D"] slack_min]
        if {$held ne "" && $held < $eco_hold_margin} {
          $inst swapMaster [$db findMaster $master]
          continue
        }
      }
      lappend swap_list [list [$inst getName] [$replacement getName]]
      dict set taken $inst 1
      incr swapped
      set changed 1
      break
    }
  }
  puts [format "route_eco: %s round %d, %d failing endpoints, %d swaps so far" $mode $round $failing $swapped]
  if {!$changed} {
    break
  }
}
report_worst_slack -min -digits 2
report_worst_slack -max -digits 2
puts "route_eco: $mode, $swapped cells swapped to a slower flavor"

# Extraction drops the router's patches from this session's database, so the swaps are
# written out and applied to the routed database in a session of their own.
set swaps [open $build/eco_$mode.swaps w]
foreach swap $swap_list {
  puts $swaps $swap
}
close $swaps
