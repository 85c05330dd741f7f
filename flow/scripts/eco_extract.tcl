# Parasitics of the ECO's new route, in a session of its own (called by eco.tcl)
# extract_parasitics drops the detailed router's patches from the wires in memory, so it runs
# here, on a copy of the routed database that is never written back.

source [file dirname [info script]]/load.tcl
read_db $build/5_3_eco.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco_routed.spef
