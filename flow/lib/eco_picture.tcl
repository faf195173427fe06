set build $::env(FLOW_BUILD)

read_db $build/final.odb
set block [ord::get_db_block]

# the window around the patch's cells, 5 um beyond them
set stream [open $build/eco_gates.txt]
set cells {}
set nets {}
while {[gets $stream line] >= 0} {
  lassign $line kind name
  if {$kind eq "cell"} {
    lappend cells $name
  } elseif {$kind eq "net"} {
    lappend nets $name
  }
}
close $stream
set left inf
set bottom inf
set right -inf
set top -inf
foreach name $cells {
  set box [[$block findInst $name] getBBox]
  set left [expr {min($left, [$box xMin])}]
  set bottom [expr {min($bottom, [$box yMin])}]
  set right [expr {max($right, [$box xMax])}]
  set top [expr {max($top, [$box yMax])}]
}
set unit [$block getDbUnitsPerMicron]
set area [list [expr {$left / $unit - 5}] [expr {$bottom / $unit - 5}] [expr {$right / $unit + 5}] [expr {$top / $unit + 5}]]

# patch cells and nets highlighted over the placed cells, other wiring hidden
foreach name $cells {
  select -type Inst -name $name -highlight 0
}
foreach name $nets {
  select -type Net -name $name -highlight 1
}
save_image -area $area -resolution 0.03 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Nets/Reset false} \
  $build/eco_patch.png
puts "eco_picture: area $area um"
exit
