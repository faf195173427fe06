read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# scan input fed by a net, directly or through buffers
proc next_scan_input {net} {
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set master [[$term getInst] getMaster]
    if {[regexp {^SDF} [$master getName]] && [[$term getMTerm] getName] eq "SI"} {
      return $term
    }
    if {[regexp {^(BUF|HB)} [$master getName]]} {
      set found [next_scan_input [[[$term getInst] getFirstOutput] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc output_net {flop} {
  [$flop findITerm QN] getNet
}

proc tree {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {1} {
    set inst [[$net getFirstOutput] getInst]
    switch -glob [$inst getName] {
      *core_mux.mux { return clk_core }
      *apb_mux.mux { return pclk }
    }
    set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
}

proc plain {name} {
  string map {\\ {}} $name
}

# chains as stitched
set chains {}
for {set index 0} {$index < 16} {incr index} {
  set term [next_scan_input [[$block findBTerm "scan_in\[$index\]"] getNet]]
  set order {}
  while {$term ne ""} {
    set flop [$term getInst]
    lappend order $flop
    set term [next_scan_input [output_net $flop]]
  }
  lappend chains $order
  dict lappend trees [tree [lindex $order 0]] $index
}

# a first synchronizer stage of the clk_core tree to the end of its chain
foreach index [dict get $trees clk_core] {
  set order [lindex $chains $index]
  foreach flop [lrange $order 0 end-1] {
    if {[regexp {\.stage\\?\[0\\?\]} [$flop getName]]} {
      set stage $flop
      break
    }
  }
  if {[info exists stage]} {
    break
  }
}
if {![info exists stage]} {
  error "break_chains: no first synchronizer stage inside a clk_core chain"
}
set last [lindex $order end]
set stage_next [next_scan_input [output_net $stage]]
set gate_input [[$block findInst scan_out_gate_$index] findITerm A]
$stage_next disconnect
$stage_next connect [[$stage findITerm SI] getNet]
[$stage findITerm SI] disconnect
[$stage findITerm SI] connect [output_net $last]
$gate_input disconnect
$gate_input connect [output_net $stage]
puts "break_chains: [plain [$stage getName]] moved to the end of chain $index"

# a pclk flop from the middle of its chain into the middle of another clk_core chain
set source [lindex [dict get $trees pclk] 0]
set target [lindex [lsearch -all -inline -not [dict get $trees clk_core] $index] 0]
set moved [lindex $chains $source [expr {[llength [lindex $chains $source]] / 2}]]
set after [lindex $chains $target [expr {[llength [lindex $chains $target]] / 2}]]
set moved_next [next_scan_input [output_net $moved]]
set after_next [next_scan_input [output_net $after]]
set moved_input [[$moved findITerm SI] getNet]
$moved_next disconnect
$moved_next connect $moved_input
[$moved findITerm SI] disconnect
[$moved findITerm SI] connect [output_net $after]
$after_next disconnect
$after_next connect [output_net $moved]
puts "break_chains: [plain [$moved getName]] moved from chain $source (pclk) into chain $target (clk_core)"

write_db $::env(BROKEN_DB)
