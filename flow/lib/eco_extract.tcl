source $::env(FLOW_SETUP)
source [file dirname [info script]]/kit.tcl

# the routed wires only: nets that await the detailed route are estimated where they are read
read_kit $timing_corner
read_db $::env(ECO_TIMING_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_TIMING_SPEF)
