# Detailed route on the tile's layers

source [file dirname [info script]]/load.tcl
read_db $build/5_1_grt.odb

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

file mkdir $build/reports
detailed_route -output_drc $build/reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1
write_db $build/5_2_route.odb

# The database is kept for inspection, but a route with markers stops the flow here.
set report [open $build/reports/route_drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
puts "detail_route: $markers markers"
if {$markers > 0} {
  file rename -force $build/5_2_route.odb $build/5_2_route_failed.odb
  error "detail_route: $markers markers in $build/reports/route_drc.rpt"
}
