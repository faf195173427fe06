set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc snap {value grid} {
  expr {round(double($value) / $grid) * $grid}
}

# outline
# The die is frozen at RTL freeze (specification, Floorplan), so a later netlist keeps
# it. Rows and sites fix the grid of every edge.
lassign $die_size die_width die_height
set core_width [expr {$die_width - 2.0 * $core_margin}]
set core_height [expr {$die_height - 2.0 * $core_margin}]
foreach {length grid name} [list $die_width $site_width "die width" $core_height $row_height "core height"] {
  if {abs($length / $grid - round($length / $grid)) > 1e-6} {
    error "floorplan: $name $length um is off the $grid um grid"
  }
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# regions, west to east, as fractions of the core width
#   0.00 to 0.44  input register, window, phase accumulator, coefficient banks, FIR bands
#   0.44 to 0.71  lane steering, timing detector, Kalman filter, offset tracker
#   0.71 to 0.91  derotator and its four trig tables
#   0.91 to 1.00  slicer, error accumulator, symbol packer, output registers
# The placer finds the regions from the macros and the pins; they are not fenced.

proc macros_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -orientation $orientation -location [list $x $y]
  $inst setPlacementStatus FIRM
}

# A macro column or pair starts 1 um east of an M5 strap pair, so that no strap runs
# along a macro edge, where its vias to the macro pins would not fit.
lassign [lrange [lsearch -inline -index 0 [lmap {layer width spacing pitch offset} $grid_straps {list $layer $pitch $offset}] M5] 1 2] strap_pitch strap_offset
proc beside_strap {x} {
  set origin [expr {$::core_margin + $::strap_offset + 1.0}]
  snap [expr {$origin + round(($x - $origin) / $::strap_pitch) * $::strap_pitch}] $::site_width
}

set core_left $core_margin
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]

# coefficient banks
# A column on the centre line, bank 0 at the north, with the FIR of position k in the band
# east of bank k. The LEF has every pin on the west edge, so MY turns the pins east.
set banks [macros_of $bank_master]
set bank_gap 5.0
set bank_master_height [microns [[[lindex $banks 0] getMaster] getHeight]]
set column_height [expr {[llength $banks] * $bank_master_height + ([llength $banks] - 1) * $bank_gap}]
set column_x [beside_strap [expr {$core_left + 0.07 * $core_width}]]
set column_top [expr {$core_bottom + ($core_height + $column_height) / 2.0}]
foreach bank $banks {
  set column_top [expr {$column_top - $bank_master_height}]
  place_at $bank $column_x [snap $column_top $row_height] MY
  set column_top [expr {$column_top - $bank_gap}]
}

# trig tables
# The generate index orders them X S0, X S1, Y S0, Y S1. Each pair stands back to back, so
# one table faces west and the other east, the X pair against the north edge and the Y
# pair against the south edge, further east.
set tables [macros_of $table_master]
set table_width [microns [[[lindex $tables 0] getMaster] getWidth]]
set table_height [microns [[[lindex $tables 0] getMaster] getHeight]]
set x_pair [beside_strap [expr {$core_left + 0.73 * $core_width}]]
set y_pair [beside_strap [expr {$core_left + 0.85 * $core_width}]]
set north_y [expr {floor(($core_top - $table_height) / $row_height) * $row_height}]
place_at [lindex $tables 0] $x_pair $north_y R0
place_at [lindex $tables 1] [expr {$x_pair + $table_width}] $north_y MY
place_at [lindex $tables 2] $y_pair $core_bottom R0
place_at [lindex $tables 3] [expr {$y_pair + $table_width}] $core_bottom MY

# pins
# West, north to south: APB and pclk, samples and clk_core with rst_n, scan.
# East: the symbol bus and symbol_phase. North and south carry none.
set west_apb [list pclk presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot* \
  apb_pready apb_prdata* apb_pslverr]
set west_samples [list clk_core rst_n sample_valid sample_data*]
set west_scan [list scan_clk scan_mode scan_en scan_in* scan_out*]
set east_symbols [list symbol_phase symbol_valid* symbol_data*]

proc edge_range {low high} {
  format "%.2f-%.2f" [expr {$::core_bottom + $low * $::core_height}] [expr {$::core_bottom + $high * $::core_height}]
}

set_io_pin_constraint -region left:[edge_range 0.66 1.00] -pin_names [get_ports $west_apb]
set_io_pin_constraint -region left:[edge_range 0.20 0.64] -pin_names [get_ports $west_samples]
set_io_pin_constraint -region left:[edge_range 0.00 0.18] -pin_names [get_ports $west_scan]
set_io_pin_constraint -region right:[edge_range 0.05 0.95] -pin_names [get_ports $east_symbols]
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -min_distance 2 -min_distance_in_tracks
