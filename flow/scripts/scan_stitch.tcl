# Scan chains stitched in placement order

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/scan_procs.tcl
read_db $build/3_1_global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set walk [scan_walk $flops]
set count [llength $walk]
if {$count < $chains} {
  error "scan_stitch: $count scan flops for $chains chains"
}

# Chains in contiguous pieces of the walk, each ending in a buffer at its scan_out
set report [open $build/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set piece [lrange $walk [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set last [stitch $piece [port_net "scan_in\[$chain\]"] $chain $report]
  drive_scan_out $chain $last [lindex $piece end 3]
  puts [format "scan_stitch: chain %d has %d flops" $chain [llength $piece]]
}
close $report
global_connect

write_db $build/3_2_scan_stitch.odb
