source $::env(FLOW_SETUP)
source [file dirname [info script]]/kit.tcl
set build $::env(FLOW_BUILD)
set views $build/views
set corner $::env(VIEWS_CORNER)
set database [expr {[info exists ::env(VIEWS_DATABASE)] ? $::env(VIEWS_DATABASE) : "$build/final.odb"}]

# One corner a session. With several corners loaded, the model of the fast corner takes
# the clock-to-output of the slow one.
read_kit $corner
read_db $database

# A cell without a Liberty view at this corner would drop out of the model unnoticed.
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [[$inst getMaster] getName] 1
}
foreach master [dict keys $masters] {
  if {![regexp {^(FILLER|TAPCELL|DECAP)} $master] && ![llength [get_lib_cells -quiet */$master]]} {
    error "views: $master has no Liberty view at $corner"
  }
}

# parasitics, from the kit's single rule set at every corner
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  error "views: $database has no routed wires to extract"
}
file mkdir $views
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# The chip drives the ports with its own cells and loads them with its own pins, and no
# command takes back a driving cell or a port load once it is set (set_drive 0 and
# set_load 0 leave them in force). The constraints are therefore read with
# set_driving_cell and set_load turned into no-ops, so that the arcs start and end at the
# ports and the chip's load is not counted twice.
rename set_driving_cell {}
proc set_driving_cell {args} {}
rename set_load {}
proc set_load {args} {}
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The model has arcs only for clocks defined at ports. Without clk_div2 and clk_div4,
# clk_core reaches their registers through the divider gates, and the symbol outputs get
# their clock-to-output from clk_core.
delete_generated_clock [get_clocks {clk_div2 clk_div4}]

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# abstract, from the slow corner's session only
if {$corner eq $slow_corner} {
  write_abstract_lef $views/$design.lef
}
