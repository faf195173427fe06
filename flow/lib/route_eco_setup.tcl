source $::env(FLOW_SETUP)
source [file dirname [info script]]/kit.tcl
set build $::env(FLOW_BUILD)

# The functional setup slack of every flop at the slow corner, on the database after the
# functional hold swaps, for the shift session of the routed hold repair. That session
# sees only shift timing at the fast corner, so this table decides which launching flops
# it may swap to a slower flavor. A flop's entry is the least setup slack at its data
# input and its outputs, since a slower flavor both launches later and needs its data
# earlier. The swaps change no wire, so the parasitics extracted for the functional
# session serve here (the kit has one set of extraction rules for every corner).
read_kit $timing_corner
read_db $build/$::env(ECO_START).odb
read_spef $build/eco_func.spef
set mode func
source [file dirname [info script]]/route_eco_sdc.tcl
report_worst_slack -max -digits 2

set table [open $build/eco_flop_setup.txt w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set least ""
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name ni {D Q QN}} {
      continue
    }
    set slack [get_property [sta::find_pin "[$inst getName]/$name"] slack_max]
    if {$slack ne "" && ($least eq "" || $slack < $least)} {
      set least $slack
    }
  }

  # an unconstrained flop (INF at every pin) is listed with its INF
  if {$least eq ""} {
    error "route_eco: no setup slack at the pins of [$inst getName]"
  }
  puts $table [list [$inst getName] $least]
  incr count
}
close $table
puts "route_eco: slow-corner setup slack of $count flops written"
