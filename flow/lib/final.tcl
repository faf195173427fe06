source $::env(FLOW_SETUP)
source [file dirname [info script]]/kit.tcl
set build $::env(FLOW_BUILD)

read_kit $timing_corner
read_db $build/eco_shift.odb

# Every empty site gets a filler, so that each row is whole. Fillers come in every flavor,
# because a gap takes the implant of its neighbours. Decaps are left out, because their M1
# shapes placed after routing can break spacing to the wires.
set fillers {}
foreach flavor [concat $logic_flavors $fixed_flavors] {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
check_placement -verbose
global_connect

# The database and the DEF are written before any extraction, which would drop the
# router's patches.
write_db $build/final.odb
write_def $build/final.def

# netlist for simulation, without the physical cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/final.v
