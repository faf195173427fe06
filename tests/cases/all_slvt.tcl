foreach name {FAULT_INPUT FAULT_OUTPUT} {
  if {![info exists ::env($name)]} {
    puts "all_slvt: FAIL, $name is not set"
    exit 1
  }
}
read_db $::env(FAULT_INPUT)

# LVT and SLVT twins share their layout, so the routed wires stay valid
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] _ASAP7_75t_SL twin]} {
    $inst swapMaster [[ord::get_db] findMaster $twin]
    incr count
  }
}
puts "all_slvt: $count LVT cells now SLVT"
write_db $::env(FAULT_OUTPUT)
