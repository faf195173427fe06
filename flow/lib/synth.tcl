yosys -import
source $::env(FLOW_SETUP)
source [file dirname [info script]]/kit.tcl
set build $::env(FLOW_BUILD)
set slow_logic [cell_libraries $slow_corner $logic_flavors]
set slow_all [cell_libraries $slow_corner [concat $logic_flavors $fixed_flavors]]

# cells and macros as black boxes
foreach lib [concat $slow_all [macro_libraries]] {
  read_liberty -lib $lib
}

read_slang --top $design --keep-hierarchy --ignore-assertions -G TAPS=$taps {*}$::env(FLOW_RTL)
hierarchy -check -top $design

# Units (the modules that the top instantiates) stay whole down to the cell count,
# everything below them is flattened into its unit.
set units {}
foreach unit [split [string trim [tee -q -s result.string select -list-mod $design/c:* %M A:blackbox %d]] "\n"] {
  lappend units [string map {[ \\[ ] \\]} $unit]
}
foreach unit $units {
  setattr -mod -set keep_hierarchy 1 $unit
}

# The one-cycle loops and the slicer stay modules of their own down to the mapping, which
# gives them the delay script.
set speed_found {}
foreach module [split [string trim [tee -q -s result.string select -list-mod *]] "\n"] {
  if {[lsearch -exact $speed_modules [lindex [split $module $] 0]] >= 0 && [lsearch -exact $units $module] < 0} {
    lappend speed_found [string map {[ \\[ ] \\]} $module]
  }
}
foreach module $speed_found {
  setattr -mod -set keep_hierarchy 1 $module
}

# Booth multipliers and Kogge-Stone carry chains are faster and smaller here than the
# default ripple chains. The generic ABC pass is skipped, because the mapping below times
# each unit for its own clock.
synth -top $design -flatten -noabc -booth -extra-map +/choices/kogge-stone.v
chformal -remove
delete t:\$print

# clock gates on the enables of register banks; the scan stage joins SE to scan_en
foreach {module register} $ungated_registers {
  select -assert-min 1 $module*/w:$register %ci1:+\[Q\] t:* %i
  dffunmap -ce-only $module*/w:$register %ci1:+\[Q\]
}
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE

# Registers keep their RTL names. No enable is merged back into a flop here, which would
# give the ungated registers new cells without their names.
splitnets
yosys rename -wire t:*DFF*
opt -purge -nodffe

# flops
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lindex [cell_libraries $slow_corner L] end] {*}$dont_use_args
opt

# logic, without the kit's adder map, whose FAx1 and HAxp5 cells are slow on multipliers
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell [lindex $buffer_cell 0]"
puts $constraints "set_load 3.898"
close $constraints
set liberty_args {}
foreach lib $slow_logic {
  lappend liberty_args -liberty $lib
}
setundef -zero

# The clk_div4 units are mapped for their own period by a script without the slow
# rewriting steps, which take over half an hour on the Kalman filter.
set script [open $build/abc_slow_units.script w]
puts $script [join {strash {&get -n} {&dch -f} {&nf {D}} &put buffer {upsize {D}} {dnsize {D}} {stime -p}} "\n"]
close $script
# The default mapping leaves the phase accumulator's loop as carry chains about 0.2 ns too
# slow at SS. Two rounds of delay-oriented restructuring close it, for about 30% more
# cells in those modules.
set script [open $build/abc_speed_units.script w]
puts $script [join {{&get -n} &st &dch &nf &st &syn2 {&if -g -K 6} &synch2 &nf &st &syn2 {&if -g -K 6} &synch2 &nf \
  &put {buffer -c} topo {stime -c} {upsize -c} {dnsize -c}} "\n"]
close $script
foreach module [concat $speed_found $units [list $design]] {
  set name [lindex [split $module $] 0]
  if {[lsearch -exact $speed_modules $name] >= 0} {
    abc -script $build/abc_speed_units.script -D $clock_period_ps {*}$liberty_args {*}$dont_use_args \
      -constr $build/abc.constr $module
  } elseif {[dict exists $slow_units $name]} {
    abc -script $build/abc_slow_units.script -D [dict get $slow_units $name] {*}$liberty_args {*}$dont_use_args \
      -constr $build/abc.constr $module
  } else {
    abc -D $clock_period_ps {*}$liberty_args {*}$dont_use_args -constr $build/abc.constr $module
  }
}
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell
check -assert -mapped

# cell counts by unit, before flattening
set stat_args {}
foreach lib [concat $slow_all [macro_libraries]] {
  lappend stat_args -liberty $lib
}
tee -q -o $build/synth_stat.txt stat -hierarchy -top $design {*}$stat_args

set report [open $build/synth_cells.txt w]
puts $report [format "%-24s %8s" unit cells]
foreach unit [lsort $units] {
  set count [tee -q -s result.string select -count $unit/t:*]
  puts $report [format "%-24s %8s" [lindex [split $unit $] 0] [regsub -all {\D} $count {}]]
}
foreach module [lsort $speed_found] {
  set count [tee -q -s result.string select -count $module/t:*]
  puts $report [format "%-24s %8s" [lindex [split $module $] 0] [regsub -all {\D} $count {}]]
}

# flat netlist
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
check -assert -mapped

puts $report ""
puts $report [format "%-24s %8s" threshold cells]
set total 0
foreach {flavor label} {SL SLVT L LVT R RVT} {
  set count [regsub -all {\D} [tee -q -s result.string select -count $design/t:*_ASAP7_75t_$flavor] {}]
  set count_$flavor $count
  incr total $count
  puts $report [format "%-24s %8s" $label $count]
}
puts $report [format "%-24s %8s" macros [regsub -all {\D} [tee -q -s result.string select -count $design/t:fakeram*] {}]]
puts $report [format "%-24s %8s" "standard cells" $total]
puts $report [format "%-24s %7.1f%%" "SLVT share" [expr {100.0 * $count_SL / max($total, 1)}]]
close $report

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v.partial
file rename -force $build/synth.v.partial $build/synth.v
