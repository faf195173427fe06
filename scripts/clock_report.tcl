# usage: CLOCK_REPORT_DB=build/flow/final.odb CLOCK_REPORT_CORNER=SS|FF openroad -exit -no_init scripts/clock_report.tcl
# optional: CLOCK_REPORT_SPEF (parasitics of that corner, else extracted here from the routed
# wires, or estimated on a database without them), CLOCK_REPORT_SDC (default constraints/func.sdc)
set root [file dirname [file dirname [file normalize [info script]]]]
foreach name {CLOCK_REPORT_DB CLOCK_REPORT_CORNER} {
  if {![info exists ::env($name)]} {
    puts "clock_report: FAIL, $name is not set"
    exit 1
  }
}
set database $::env(CLOCK_REPORT_DB)
set corner $::env(CLOCK_REPORT_CORNER)
set sdc [expr {[info exists ::env(CLOCK_REPORT_SDC)] ? $::env(CLOCK_REPORT_SDC) : "$root/constraints/func.sdc"}]

if {![info exists ::env(FLOW_SETUP)]} {
  set ::env(FLOW_SETUP) $root/flow/menkent_tcr/setup.tcl
}
source $::env(FLOW_SETUP)

# limits in ps, from the clock settings
source [file join [file dirname $::env(FLOW_SETUP)] clock.tcl]
set pair_limit $skew_limit
source $root/flow/lib/kit.tcl
read_kit $corner
if {![file readable $database] || [catch {read_db $database} message]} {
  puts "clock_report: FAIL, cannot read $database"
  exit 1
}
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

# parasitics of this corner only
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(CLOCK_REPORT_SPEF)]} {
  read_spef $::env(CLOCK_REPORT_SPEF)
  set parasitics "read from $::env(CLOCK_REPORT_SPEF)"
} elseif {$routed} {
  # the extracted network reaches the timer only through a SPEF
  set spef [file join [file dirname $database] clock_report_$corner.spef]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set parasitics "extracted from the routed wires"
} else {
  source $platform/setRC.tcl
  set guided 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [llength [$net getGuides]]} {
      set guided 1
      break
    }
  }
  if {$guided} {
    estimate_parasitics -global_routing
    set parasitics "estimated from the global route's guides, no routed wires"
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement, no routed wires"
  }
}

# Latency of a clock pin is the mean of its early and late arrival, which takes out the
# derates of the constraints and leaves the delay of the tree at this corner.
proc latency {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

# sinks of each domain; clk_core reaches the divided domains too, so those are taken out
set domains {clk_core clk_div2 clk_div4}
set divided {}
foreach clock {clk_div2 clk_div4} {
  set pins [all_registers -clock $clock -edge_triggered -clock_pins]
  dict set sinks $clock $pins
  foreach pin $pins {
    dict set divided [get_full_name $pin] $clock
  }
}
dict set sinks clk_core [lmap pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  expr {[dict exists $divided [get_full_name $pin]] ? [continue] : $pin}
}]

set failures {}
set rows {}
set latencies [dict create]
foreach clock $domains {
  set pins [dict get $sinks $clock]
  if {![llength $pins]} {
    lappend failures "$clock reaches no register"
    continue
  }
  set unclocked [lmap pin $pins {expr {[get_property $pin arrival_max_rise] eq "" ? [get_full_name $pin] : [continue]}}]
  if {[llength $unclocked]} {
    lappend failures "$clock reaches [llength $unclocked] sinks without an arrival, first [lindex $unclocked 0]"
    continue
  }
  set values [lmap pin $pins {latency $pin}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set first [lindex $pins [lsearch -exact $values $high]]
  dict set latencies $clock [lmap pin $pins value $values {list [get_full_name $pin] $value}]
  set skew [expr {$high - $low}]
  lappend rows [list "$clock insertion" [format %.1f $high] $insertion_limit($clock) [get_full_name $first]]
  lappend rows [list "$clock skew" [format %.1f $skew] $skew_limit "[llength $pins] sinks"]
  if {$high > $insertion_limit($clock)} {
    lappend failures "$clock insertion [format %.1f $high] ps"
  }
  if {$skew > $skew_limit} {
    lappend failures "$clock skew [format %.1f $skew] ps"
  }
}

# Registers that exchange data with a divided domain: the clk_core registers in the fan-in
# of its data pins, and those whose data pins are in the fan-out of its outputs. Scan
# paths (SI) are not data.
set core_latency [dict create]
foreach entry [expr {[dict exists $latencies clk_core] ? [dict get $latencies clk_core] : {}}] {
  dict set core_latency [lindex [split [lindex $entry 0] /] 0] [lindex $entry 1]
}
proc owner {pin} {
  get_full_name [get_cells -of_objects $pin]
}
foreach clock {clk_div2 clk_div4} {
  if {![dict exists $latencies $clock]} {
    continue
  }
  set worst 0.0
  set worst_pair ""
  set pairs 0
  foreach entry [dict get $latencies $clock] {
    lassign $entry pin_name divided_latency
    set cell [get_full_name [get_cells -of_objects [get_pins $pin_name]]]
    set partners {}
    foreach start [get_fanin -to [get_pins $cell/D] -startpoints_only -only_cells] {
      lappend partners [get_full_name $start]
    }
    foreach end [get_fanout -from [get_pins $cell/QN] -endpoints_only] {
      if {[string match */D [get_full_name $end]]} {
        lappend partners [owner $end]
      }
    }
    foreach partner [lsort -unique $partners] {
      if {![dict exists $core_latency $partner]} {
        continue
      }
      incr pairs
      set difference [expr {abs([dict get $core_latency $partner] - $divided_latency)}]
      if {$difference > $worst} {
        set worst $difference
        set worst_pair "$partner and [lindex [split $pin_name /] 0]"
      }
    }
  }
  lappend rows [list "clk_core to $clock" [format %.1f $worst] $pair_limit "$pairs pairs, worst $worst_pair"]
  if {!$pairs} {
    lappend failures "no clk_core register exchanges data with $clock"
  } elseif {$worst > $pair_limit} {
    lappend failures "clk_core to $clock skew [format %.1f $worst] ps"
  }
}

# Insertion of one register split into the stages of its clock path, from the port: each
# row is a cell, with the wire delay up to its input and its own delay.
proc stage_of {inst master} {
  switch -glob -- $inst {
    clkbuf_leaf_* - clkbuf_split_* - clkbuf_macro_* { return leaf }
    clkdelay_* { return delay }
    clkbuf_trunk_* - clktrunk_* { return trunk }
    clkspine_* { return spine }
    clknode_* { return tree }
    clktap_* - clkgatetap_* { return tap }
    clkbuf_0_* - clkbuf_1_* { return "root and first level" }
    clkbuf_* { return branch }
  }
  switch -glob -- $master {
    ICG* { return gate }
    AO22* - *MUX* { return mux }
    SDF* - DFF* { return register }
  }
  return "ahead of root"
}
proc clock_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    return [list pin $driver]
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction==input"] {
    return [list port $port]
  }
  return ""
}
proc clock_input {cell} {
  foreach name {A CLK} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {$pin ne ""} {
      return $pin
    }
  }
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    if {[get_property $pin arrival_max_rise] ne ""} {
      return $pin
    }
  }
  return ""
}
proc breakdown {title pin_name} {
  set rows {}
  set pin [get_pins $pin_name]
  set end [latency $pin]
  set sink $pin
  while {1} {
    set found [clock_driver $sink]
    if {$found eq ""} {
      break
    }
    lassign $found kind driver
    set sink_arrival [latency $sink]
    if {$kind eq "port"} {
      lappend rows [list [get_full_name $driver] port $sink_arrival 0.0 port]
      break
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    set input [clock_input $cell]
    if {$input eq ""} {
      break
    }
    set out_arrival [latency $driver]
    set in_arrival [latency $input]
    lappend rows [list [get_full_name $cell] $master [expr {$sink_arrival - $out_arrival}] [expr {$out_arrival - $in_arrival}] [stage_of [get_full_name $cell] $master]]
    set sink $input
  }
  puts "$title: [get_full_name $pin], [format %.1f $end] ps"
  puts [format "  %-34s %-24s %7s %7s  %s" cell master cell wire_after stage]
  set totals [dict create]
  foreach row [lreverse $rows] {
    lassign $row name master wire delay stage
    puts [format "  %-34s %-24s %7.1f %7.1f  %s" $name $master $delay $wire $stage]
    set sum [expr {[dict exists $totals $stage] ? [dict get $totals $stage] : 0.0}]
    dict set totals $stage [expr {$sum + $delay + $wire}]
  }
  puts "  by stage (cell and the wire after it): [join [lmap {stage value} $totals {format "%s %.1f" $stage $value}] {, }]"
}

puts "clock report, corner $corner, parasitics $parasitics"
puts [format "%-24s %9s %7s  %s" figure ps limit where]
foreach row $rows {
  puts [format "%-24s %9s %7s  %s" {*}$row]
}
foreach clock $domains {
  if {![dict exists $latencies $clock]} {
    continue
  }
  set entries [lsort -real -index 1 [dict get $latencies $clock]]
  breakdown "$clock latest" [lindex $entries end 0]
  breakdown "$clock earliest" [lindex $entries 0 0]
}
# Delay buffers that balance a branch, by the tree that they are in and the cell that
# their chain feeds, and the registers behind them.
proc clock_parent {inst} {
  foreach name {A CLK} {
    set term [$inst findITerm $name]
    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
      set driver [[$term getNet] getFirstOutput]
      return [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
    }
  }
  return ""
}
proc tree_root {inst} {
  while {[set parent [clock_parent $inst]] ne ""} {
    set inst $parent
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$term isInputSignal]} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] in {clk_core pclk}} {
          return [$bterm getName]
        }
      }
    }
  }
  return [$inst getName]
}
set padded [dict create]
set chains [dict create]
foreach inst [$block getInsts] {
  if {![string match clkdelay_* [$inst getName]]} {
    continue
  }
  set tree [tree_root $inst]
  dict incr chains $tree
  set net [[$inst getFirstOutput] getNet]
  set load [lindex [lmap term [$net getITerms] {expr {[$term isInputSignal] ? [$term getInst] : [continue]}}] 0]
  if {$load ne "" && ![string match clkdelay_* [$load getName]]} {
    set count 1
    set up $inst
    while {[set parent [clock_parent $up]] ne "" && [string match clkdelay_* [$parent getName]]} {
      incr count
      set up $parent
    }
    puts [format "delay chain: %d %s ahead of %s (%s) at x = %.1f um, %s tree" $count \
      [[$inst getMaster] getName] [$load getName] [[$load getMaster] getName] [expr {[[$load getBBox] xMin] / 1000.0}] $tree]
  }
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue next]
    foreach term [$next getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set below [$term getInst]
      if {[regexp {^(BUF|ICG|CKINV|INV)} [[$below getMaster] getName]] && [$below getFirstOutput] ne "NULL"
          && [[$below getFirstOutput] getNet] ne "NULL"} {
        lappend queue [[$below getFirstOutput] getNet]
      } else {
        dict set padded "[string map {\\ {}} [$below getName]]/[[$term getMTerm] getName]" 1
      }
    }
  }
}
puts "delay buffers: [expr {[dict size $chains] ? [join [lmap {tree count} $chains {format "%d in the %s tree" $count $tree}] {, }] : "none"}]"
if {[dict exists $latencies clk_core]} {
  set unpadded [lmap entry [dict get $latencies clk_core] {expr {[dict exists $padded [lindex $entry 0]] ? [continue] : $entry}}]
  if {[llength $unpadded]} {
    breakdown "clk_core deepest unpadded" [lindex [lsort -real -index 1 $unpadded] end 0]
  }
  puts "clk_core sinks behind delay buffers: [expr {[llength [dict get $latencies clk_core]] - [llength $unpadded]}] of [llength [dict get $latencies clk_core]]"
}

if {[llength $failures]} {
  puts "clock_report: FAIL ($corner): [join $failures {, }]"
  exit 1
}
puts "clock_report: PASS ($corner)"
