# Trial global route of a placed level, for the congestion over the SRAM band
# Overflow is allowed here so that the map shows where it is; the route is not used further.

source [file dirname [info script]]/load.tcl
read_db $build/3_place.odb
read_timing_setup

file mkdir $build/reports
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $build/reports/groute_congestion.rpt -verbose
report_wire_length -net * -global_route -summary
write_db $build/4_groute_trial.odb

# Per-gcell usage, for the congestion map drawn by scripts/congestion_map.py
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
set out [open $build/reports/groute_usage.csv w]
puts $out "layer,x_um,y_um,capacity,usage"
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set level [$layer getRoutingLevel]
  if {$level < 2 || $level > 7} {
    continue
  }
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  for {set i 0} {$i < [llength $xs]} {incr i} {
    for {set j 0} {$j < [llength $ys]} {incr j} {
      set capacity [$grid getCapacity $layer $i $j]
      set usage [$grid getUsage $layer $i $j]
      puts $out [format "%s,%.2f,%.2f,%s,%s" [$layer getName] \
        [expr {double([lindex $xs $i]) / $dbu}] [expr {double([lindex $ys $j]) / $dbu}] $capacity $usage]
    }
  }
}
close $out
