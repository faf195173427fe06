source flow/menkent_tcr/setup.tcl
source flow/lib/kit.tcl
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set database [expr {[info exists ::env(CHECK_SCAN_DB)] ? $::env(CHECK_SCAN_DB) : "$build/scan.odb"}]
set failures {}

proc fail {reason} {
  puts "check_scan: FAIL, $reason"
  exit 1
}

proc plain {name} {
  string map {\\ {}} $name
}

if {![file readable $database]} {
  fail "cannot read $database"
}
read_kit $timing_corner
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no block"
}

# cell kinds, by the liberty of each master
set kinds [dict create]
proc kind {inst} {
  global kinds
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $kinds $name]} {
    set cell [get_lib_cells -quiet */$name]
    set pins [lmap term [$master getMTerms] {$term getName}]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set kind physical
    } elseif {![llength $cell]} {
      set kind unknown
    } elseif {[get_property [lindex $cell 0] is_buffer]} {
      set kind buffer
    } elseif {[get_property [lindex $cell 0] is_inverter]} {
      set kind inverter
    } elseif {[regexp {^SDF[HL]x} $name] && {SI} in $pins && {SE} in $pins && {CLK} in $pins && ({QN} in $pins || {Q} in $pins)} {
      set kind scan_flop
    } elseif {[regexp {^ICG} $name] && {CLK} in $pins && {GCLK} in $pins} {
      set kind clock_gate
    } else {
      set kind logic
    }
    dict set kinds $name $kind
  }
  dict get $kinds $name
}

proc describe {inst} {
  return "[plain [$inst getName]] ([[$inst getMaster] getName])"
}

proc inputs {inst} {
  lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}
}

# The driver of a net back through buffers and inverters: a port, a cell pin or
# nothing, with the number of inversions on the way.
proc source_of {net} {
  set parity 0
  for {set step 0} {$step < 1000} {incr step} {
    if {$net eq "NULL"} {
      return [list none open $parity]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
          return [list port [$port getName] $parity]
        }
      }
      return [list none [$net getName] $parity]
    }
    set inst [$driver getInst]
    switch [kind $inst] {
      buffer {}
      inverter {
        set parity [expr {!$parity}]
      }
      default {
        return [list pin $driver $parity]
      }
    }
    set net [[lindex [inputs $inst] 0] getNet]
  }
  return [list none loop $parity]
}

# liberty function of an output pin for given input values
proc evaluate {inst output values} {
  set port [lindex [get_lib_pins -quiet */[[$inst getMaster] getName]/$output] 0]
  if {$port eq ""} {
    return ""
  }
  set expression [$port function]
  dict for {pin value} $values {
    regsub -all "\\m$pin\\M" $expression $value expression
  }
  if {[catch {expr [string map {* & + |} $expression]} value]} {
    return ""
  }
  return $value
}

# ports may be named with or without escaped brackets
proc scan_port {name} {
  if {[regexp {^(scan_in|scan_out)\\?\[([0-9]+)\\?\]$} $name -> base index]} {
    return [list $base $index]
  }
  return {}
}

# scan ports
set chain_count 16
foreach port [$block getBTerms] {
  lassign [scan_port [$port getName]] base index
  if {$base ne ""} {
    set scan_ports($base,$index) $port
  }
}
for {set index 0} {$index < $chain_count} {incr index} {
  if {![info exists scan_ports(scan_in,$index)] || ![info exists scan_ports(scan_out,$index)]} {
    fail "no port pair scan_in\[$index\], scan_out\[$index\]"
  }
}
if {[array size scan_ports] != 2 * $chain_count} {
  fail "[array size scan_ports] scan_in and scan_out ports, not $chain_count pairs"
}
foreach name {scan_en scan_mode scan_clk clk_core pclk} {
  if {[$block findBTerm $name] eq "NULL"} {
    fail "no port $name"
  }
}

# Registers are found by their liberty, so a cell without one could hide a flop.
set scan_flops {}
set unmodelled {}
foreach inst [$block getInsts] {
  switch [kind $inst] {
    scan_flop {
      lappend scan_flops $inst
    }
    unknown {
      lappend unmodelled [describe $inst]
    }
  }
}
if {![llength $scan_flops]} {
  fail "no scan flops in $database"
}
if {[llength $unmodelled]} {
  lappend failures "[llength $unmodelled] cells have no liberty model, first [lindex $unmodelled 0]"
}

# synchronizers by instance name, with their last stage
set stage_pattern {^(.*)\.stage\\?\[([0-9]+)\\?\]}
set synchronizers [dict create]
foreach flop $scan_flops {
  if {[regexp $stage_pattern [$flop getName] -> prefix stage]} {
    if {![dict exists $synchronizers $prefix] || $stage > [dict get $synchronizers $prefix]} {
      dict set synchronizers $prefix $stage
    }
  }
}
if {![dict size $synchronizers]} {
  lappend failures "no synchronizer stages found by name"
}

# registers outside the scan flops
set macros [dict create]
set unscanned {}
foreach register [all_registers -cells] {
  set inst [sta::sta_to_db_inst $register]
  switch [kind $inst] {
    scan_flop {}
    macro {
      dict incr macros [[$inst getMaster] getName]
    }
    default {
      lappend unscanned [describe $inst]
    }
  }
}
if {[llength $unscanned]} {
  lappend failures "[llength $unscanned] registers are not scan flops, first [lindex $unscanned 0]"
}
set macro_count [tcl::mathop::+ 0 {*}[dict values $macros]]
puts "check_scan: [llength $scan_flops] scan flops, [dict size $synchronizers] synchronizers; left out of the chains: $macro_count SRAM macros ([join [dict keys $macros] {, }])"

# scan enable
set unreached {}
foreach flop $scan_flops {
  lassign [source_of [[$flop findITerm SE] getNet]] type source parity
  if {$type ne "port" || $source ne "scan_en" || $parity} {
    lappend unreached [plain [$flop getName]]
  }
}
if {[llength $unreached]} {
  lappend failures "scan_en does not reach the SE pin of [llength $unreached] scan flops, first [lindex $unreached 0]"
}

# A clock mux passes one functional clock port with scan_mode low and scan_clk with
# scan_mode high. Its tree is named by that port.
proc mux_tree {inst} {
  set output [[$inst getFirstOutput] getMTerm]
  set sources [dict create]
  foreach term [inputs $inst] {
    lassign [source_of [$term getNet]] type source parity
    if {$type ne "port"} {
      return [list "" "clock path reaches [describe $inst]"]
    }
    dict lappend sources $source [list [[$term getMTerm] getName] $parity]
  }
  set ports [lsort [dict keys $sources]]
  set tree [lindex [lsearch -all -inline -not -regexp $ports {^scan_(clk|mode)$}] 0]
  if {[llength $ports] != 3 || $tree ni {clk_core pclk} || "scan_clk" ni $ports || "scan_mode" ni $ports} {
    return [list "" "clock path reaches [describe $inst], fed by [join $ports {, }]"]
  }
  foreach mode {0 1} {
    foreach functional {0 1} {
      foreach scan {0 1} {
        set values [dict create]
        dict for {port pins} $sources {
          set value [dict get [dict create scan_mode $mode scan_clk $scan $tree $functional] $port]
          foreach pin $pins {
            lassign $pin name parity
            dict set values $name [expr {$value ^ $parity}]
          }
        }
        if {[evaluate $inst [$output getName] $values] ne [expr {$mode ? $scan : $functional}]} {
          return [list "" "[describe $inst] does not select $tree and scan_clk by scan_mode"]
        }
      }
    }
  }
  return [list $tree ""]
}

# the tree of a clock net, back through buffers, inverters and clock gates to its mux
set trees_of_nets [dict create]
proc clock_tree {net} {
  global trees_of_nets
  if {[dict exists $trees_of_nets $net]} {
    return [dict get $trees_of_nets $net]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set result [list "" "clock net [plain [$net getName]] is driven by no cell"]
  } else {
    set inst [$driver getInst]
    switch [kind $inst] {
      buffer - inverter {
        set result [clock_tree [[lindex [inputs $inst] 0] getNet]]
      }
      clock_gate {
        set result [clock_tree [[$inst findITerm CLK] getNet]]
      }
      default {
        set result [mux_tree $inst]
      }
    }
  }
  dict set trees_of_nets $net $result
  return $result
}

set unclocked {}
foreach flop $scan_flops {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} {
    set result [list "" "open clock pin"]
  } else {
    set result [clock_tree $net]
  }
  lassign $result tree reason
  set tree_of($flop) $tree
  if {$tree eq ""} {
    lappend unclocked "[plain [$flop getName]]: $reason"
  }
}
if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] scan flops are clocked from no tree, first [lindex $unclocked 0]"
}

# links from scan inputs back to the flop or scan_in port before them
set successors [dict create]
set strays {}
foreach flop $scan_flops {
  lassign [source_of [[$flop findITerm SI] getNet]] type source parity
  lassign [expr {$type eq "port" ? [scan_port $source] : {}}] base index
  if {$base eq "scan_in"} {
    dict lappend successors scan_in$index $flop
  } elseif {$type eq "pin" && [kind [$source getInst]] eq "scan_flop" && [[$source getMTerm] getName] in {Q QN}} {
    dict lappend successors [$source getInst] $flop
  } else {
    lappend strays "[plain [$flop getName]] from [expr {$type eq "pin" ? [describe [$source getInst]] : [plain $source]}]"
    continue
  }
  set hop($flop) $parity
}
if {[llength $strays]} {
  lappend failures "[llength $strays] scan inputs come from no scan flop or scan_in port, first [lindex $strays 0]"
}

# last flop of each chain, seen from scan_out through its scan_mode gate
proc chain_end {port} {
  lassign [source_of [$port getNet]] type driver port_parity
  if {$type ne "pin"} {
    return [list "" 0 "[$port getName] is driven from [plain $driver], not through a gate"]
  }
  set gate [$driver getInst]
  set terms [inputs $gate]
  if {[llength $terms] != 2} {
    return [list "" 0 "[$port getName] is driven by [describe $gate]"]
  }
  set mode_pin ""
  foreach term $terms {
    lassign [source_of [$term getNet]] type source parity
    if {$type eq "port" && $source eq "scan_mode"} {
      set mode_pin [list [[$term getMTerm] getName] $parity]
    } elseif {$type eq "pin" && [kind [$source getInst]] eq "scan_flop"} {
      set chain_pin [list [[$term getMTerm] getName] $parity]
      set last [$source getInst]
    }
  }
  if {$mode_pin eq "" || ![info exists last]} {
    return [list "" 0 "[$port getName] is driven by [describe $gate], whose inputs are not a scan flop and scan_mode"]
  }

  # the gate output for both chain values, in functional and in scan mode
  lassign $mode_pin mode_name mode_parity
  lassign $chain_pin chain_name chain_parity
  set output [[$driver getMTerm] getName]
  foreach mode {0 1} {
    set values {}
    foreach chain {0 1} {
      lappend values [evaluate $gate $output [dict create $mode_name [expr {$mode ^ $mode_parity}] $chain_name $chain]]
    }
    if {"" in $values} {
      return [list "" 0 "[$port getName] is driven by [describe $gate], whose function is unknown"]
    }
    if {$mode == 0 && [lindex $values 0] != [lindex $values 1]} {
      return [list "" 0 "[$port getName] follows the chain with scan_mode low"]
    }
    if {$mode == 1 && [lindex $values 0] == [lindex $values 1]} {
      return [list "" 0 "[$port getName] is constant with scan_mode high"]
    }
  }
  return [list $last [expr {$chain_parity ^ [lindex $values 0] ^ $port_parity}] ""]
}

# chains from scan_in to scan_out
for {set index 0} {$index < $chain_count} {incr index} {
  set port_name "scan_out\[$index\]"
  lassign [chain_end $scan_ports(scan_out,$index)] last end_parity reason
  if {$last eq ""} {
    lappend failures $reason
  }
  set starts [expr {[dict exists $successors scan_in$index] ? [dict get $successors scan_in$index] : {}}]
  if {[llength $starts] != 1} {
    lappend failures "scan_in\[$index\] feeds [llength $starts] scan inputs"
    puts "check_scan: chain $index, broken"
    continue
  }
  set flop [lindex $starts 0]
  set order {}
  set parity 0
  while {1} {
    if {[info exists chain_of($flop)]} {
      lappend failures "chain $index runs into chain $chain_of($flop) at [plain [$flop getName]]"
      break
    }
    set chain_of($flop) $index
    lappend order $flop
    set parity [expr {$parity ^ $hop($flop) ^ ([[$flop getMaster] findMTerm QN] ne "NULL")}]
    set next [expr {[dict exists $successors $flop] ? [dict get $successors $flop] : {}}]
    if {$flop eq $last} {
      if {[llength $next]} {
        lappend failures "chain $index goes on past $port_name at [plain [$flop getName]]"
      }
      break
    }
    if {[llength $next] != 1} {
      lappend failures "chain $index forks or stops at [plain [$flop getName]], which feeds [llength $next] scan inputs and not $port_name"
      break
    }
    set flop [lindex $next 0]
  }

  # one tree a chain, and no synchronizer stage but the last at its end
  set trees [lsort -unique [lmap flop $order {expr {$tree_of($flop) eq "" ? "unclocked" : $tree_of($flop)}}]]
  if {[llength $trees] > 1} {
    set strangers [lmap flop $order {expr {$tree_of($flop) ne $tree_of([lindex $order 0]) ? [plain [$flop getName]] : [continue]}}]
    lappend failures "chain $index mixes the [join $trees { and }] trees, first [lindex $strangers 0]"
  }
  set end [lindex $order end]
  if {[regexp $stage_pattern [$end getName] -> prefix stage] && $stage < [dict get $synchronizers $prefix]} {
    lappend failures "chain $index ends on [plain [$end getName]], not the last stage of its synchronizer"
  }
  if {$last ne ""} {
    set parity [expr {$parity ^ $end_parity}]
  }
  puts "check_scan: chain $index, [join $trees +], [llength $order] flops, [expr {$parity ? "inverted" : "direct"}]"
}

# every scan flop on a chain
set orphans [lmap flop $scan_flops {expr {[info exists chain_of($flop)] ? [continue] : [plain [$flop getName]]}}]
if {[llength $orphans]} {
  lappend failures "[llength $orphans] scan flops are on no chain, first [lindex $orphans 0]"
}

if {[llength $failures]} {
  foreach reason [lrange $failures 1 end] {
    puts "check_scan: also $reason"
  }
  fail [lindex $failures 0]
}
puts "check_scan: PASS"
