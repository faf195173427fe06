# The port budgets count from the mean clock arrival, which the constraints measure as
# they are read. They are read after the parasitics, as in the sign-off, because the
# arrivals without wires put the scan_in hops a few ps away from the sign-off's.
#
# The shift session leaves scan_en free, as the hold stages do, and it must already be free
# while the constraints are read. OpenSTA passes no rising edge through a clock gate whose
# SE is held at 1, so the mean would leave out every register behind a gate, which the
# sign-off counts. Its reference register then sits 1.7 ps away from the sign-off's.
if {$mode eq "shift"} {
  rename ::set_case_analysis ::held_set_case_analysis
  proc ::set_case_analysis {value objects} {
    set kept {}
    foreach object $objects {
      if {[get_full_name $object] ne "scan_en"} {
        lappend kept $object
      }
    }
    if {[llength $kept]} {
      held_set_case_analysis $value $kept
    }
  }
}
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
if {$mode eq "shift"} {
  rename ::set_case_analysis {}
  rename ::held_set_case_analysis ::set_case_analysis
}
set_propagated_clock [all_clocks]
