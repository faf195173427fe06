set build $::env(FLOW_BUILD)
set database [expr {[info exists ::env(OVERVIEW_DB)] ? $::env(OVERVIEW_DB) : "$build/final.odb"}]
set image [expr {[info exists ::env(OVERVIEW_IMAGE)] ? $::env(OVERVIEW_IMAGE) : "$build/overview.png"}]

# regions of the floorplan, west edge as a fraction of the core width
set regions {
  0.00 "input and FIR"
  0.44 "loop"
  0.71 "derotation"
  0.91 "output"
}
set clock_roots {
  clocks.core_mux.mux clk_core mux
  clocks.apb_mux.mux pclk mux
  clocks.div2_gate.gate* clk_div2 gate
  clocks.div4_gate.gate* clk_div4 gate
}

# The GUI always exits with status 0, so a failure leaves no image behind and the
# caller tests for the file.
file delete -force $image
if {[catch {

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc microns {value} {
  expr {double($value) / $::dbu}
}

# no cells, wires, pins or grid
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# The regions are drawn as database regions, which this session never writes back.
set core_width [expr {[$core xMax] - [$core xMin]}]
set fractions [concat [dict keys $regions] 1.0]
set index 0
foreach {fraction name} $regions {
  set west [expr {[$core xMin] + round($fraction * $core_width)}]
  set east [expr {[$core xMin] + round([lindex $fractions [incr index]] * $core_width)}]
  odb::dbBox_create [odb::dbRegion_create $block "overview_$index"] $west [$core yMin] $east [$core yMax]
  add_label -position [list [microns [expr {($west + $east) / 2}]] [expr {[microns [$die yMax]] + 1.0}]] \
    -anchor "bottom center" -color white -size 14 $name
}

# clock trees from their muxes and divider gates, highlight groups 1 to 4, and the spine and tree in group 5
proc clock_cells {net} {
  set cells {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      set inst [$term getInst]
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      if {[[$output getNet] getSigType] eq "CLOCK"} {
        lappend cells $inst
      }
    }
  }
  return $cells
}
set clock_nets 0
set group 1
set colours {yellow cyan magenta red "#008000"}
set roots {}
foreach {pattern clock kind} $clock_roots {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend roots [$inst getName]
    }
  }
}
set legend_x 2.0
foreach {pattern clock kind} $clock_roots {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no instance $pattern"
  }
  foreach inst $found {
    set pending [list [[$inst getFirstOutput] getNet]]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      gui::highlight_net [$net getName] $group
      incr clock_nets
      foreach cell [clock_cells $net] {
        if {[lsearch -exact $roots [$cell getName]] < 0} {
          lappend pending [[$cell getFirstOutput] getNet]
        }
      }
    }
  }
  set box [[lindex $found 0] getBBox]
  set anchor [expr {[$box xMin] > [$die xMax] / 2 ? "top right" : "top left"}]
  add_label -position [list [microns [$box xMin]] [microns [$box yMin]]] -anchor $anchor \
    -color white -size 10 "$clock $kind"
  add_label -position [list $legend_x -0.5] -anchor "top left" \
    -color [lindex $colours [expr {$group - 1}]] -size 12 "$clock tree"
  set legend_x [expr {$legend_x + 40.0}]
  incr group
}

# the spine and the balanced tree over the clk_core tree
set spine_nets 0
foreach net [$block getNets] {
  if {[regexp {^(clkspine|clknode|clktrunk)_net_} [$net getName]]} {
    gui::highlight_net [$net getName] $group
    incr spine_nets
  }
}
if {$spine_nets} {
  add_label -position [list $legend_x -0.5] -anchor "top left" \
    -color [lindex $colours [expr {$group - 1}]] -size 12 "spine and tree"
  set legend_x [expr {$legend_x + 40.0}]
}

# macros
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  gui::highlight_inst [$inst getName] 0
  set name [string map {\\ ""} [$inst getName]]
  regexp {\[(\d+)\]} $name -> index
  set kind [expr {[string match derotator* $name] ? "table" : "bank"}]
  if {[$inst getOrient] eq "MY"} {
    add_label -position [list [microns [$box xMax]] [microns [$box yMax]]] -anchor "top left" \
      -color white -size 12 "$kind $index"
  } else {
    add_label -position [list [microns [$box xMin]] [microns [$box yMax]]] -anchor "top right" \
      -color white -size 12 "$kind $index"
  }
  incr macros
}

add_label -position [list $legend_x -0.5] -anchor "top left" -color green -size 12 "SRAM macros"

save_image -width 1400 -area [list 0 -7.0 [microns [$die xMax]] [expr {[microns [$die yMax]] + 5.0}]] $image
puts "overview: $image, $macros macros, $clock_nets clock nets"

} message]} {
  file delete -force $image
  puts "overview: $message"
}
exit
