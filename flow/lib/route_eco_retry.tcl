set build $::env(FLOW_BUILD)
set end $::env(ECO_END)
set tries 3

proc stop {message {log {}}} {
  if {$log ne ""} {
    set stream [open $log]
    set lines [split [string trimright [read $stream]] \n]
    close $stream
    puts [join [lrange $lines end-9 end] \n]
    append message ", see $log"
  }
  puts "route_eco: $message"
  exit 1
}

if {![file exists $build/eco_buffer.odb]} {
  if {![file exists $build/$end.odb]} {
    stop "neither eco_buffer.odb nor $end.odb was written"
  }
  puts "route_eco: no cell changed, $end.odb is not routed again"
  exit
}

# DRT-1231 (a pin without access point) is thrown out of the router part way through a
# pass, and leaves the router's own copy of the design in that state. Each try is
# therefore a session of its own from eco_buffer.odb, which also frees the stopped route's
# memory, and the nets of the pins named by earlier tries lose their wires there too.
file delete {*}[glob -nocomplain $build/eco_route_*.log] $build/$end.odb
set pins {}
for {set try 1} {$try <= $tries} {incr try} {
  set list [open $build/eco_route.pins w]
  foreach pin $pins {
    puts $list $pin
  }
  close $list

  set log $build/eco_route_$try.log
  set failed [catch {
    exec /usr/bin/time -f "eco_route_$try: %e s, %M kB" -a -o $build/times.txt {*}$argv >& $log
  }]
  if {!$failed} {
    if {![file exists $build/$end.odb]} {
      stop "try $try ended without writing $end.odb" $log
    }
    set stream [open $log]
    while {[gets $stream line] >= 0} {
      if {[string match route_eco:* $line]} {
        puts $line
      }
    }
    close $stream
    puts "route_eco: detailed route done in try $try, see $log"
    exit
  }

  # Only the exact DRT-1231 line earns another try. Any other error, or none, ends the stage.
  set found {}
  set stream [open $log]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\[ERROR DRT-1231\] Pin (\S+) does not have access point$} $line -> pin]} {
      lappend found $pin
    } elseif {[string first {[ERROR} $line] >= 0} {
      stop "try $try stopped with an error that is not retried" $log
    }
  }
  close $stream
  if {![llength $found]} {
    stop "try $try failed without a DRT-1231 line" $log
  }
  foreach pin $found {
    if {$pin in $pins} {
      stop "$pin has no access point in try $try, although its net lost its wires" $log
    }
    lappend pins $pin
  }
  puts "route_eco: try $try stopped with DRT-1231 on [join $found {, }]"
}
stop "the detailed route stopped with DRT-1231 in each of $tries tries"
