# Electrical repair and setup repair on the placed netlist

source [file dirname [info script]]/load.tcl
read_db $build/3_2_scan_stitch.odb
read_timing_setup
estimate_parasitics -placement

repair_design
set low_vt [dict get $vt_tags [lindex $::env(ASAP7_USE_VT) 0]]
repair_tie_fanout TIELOx1_ASAP7_75t_$low_vt/L
repair_tie_fanout TIEHIx1_ASAP7_75t_$low_vt/H

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
report_worst_slack -max
report_tns

write_db $build/3_3_repair.odb
