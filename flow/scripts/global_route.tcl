# Global route, then timing repair on its parasitics

source [file dirname [info script]]/load.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_timing_setup
source [file dirname [info script]]/tile_bounds.tcl

# Layer adjustments, from the congestion of the first route
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The global router counts no capacity on the top routing layer over a block whose
# obstructions reach the layer below: with M7 on top, its M7 resources were 1.12 M and every wire
# across a north tile overflowed on M3 and M5 over the tile. With an empty ceiling layer above
# the range they are 1.59 M and the wires cross on M7. The detailed router keeps to M7.
if {[info exists ::env(GRT_CEILING_LAYER)]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(GRT_CEILING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(GRT_CEILING_LAYER)
  set_global_routing_layer_adjustment $::env(GRT_CEILING_LAYER) 1.0
}

# Route
# Without -allow_congestion, any overflow left after the congestion iterations stops the stage.
file mkdir $build/reports
pin_access
global_route -congestion_iterations 30 -congestion_report_file $build/reports/groute_congestion.rpt \
  -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Repair
# At the top, repair_design on the global routes ran for over 20 minutes on one thread without
# finishing, so the top keeps the electrical repair after the tree (GRT_REPAIR_DESIGN = 0).
if {![info exists ::env(GRT_REPAIR_DESIGN)] || $::env(GRT_REPAIR_DESIGN)} {
  repair_with_reach repair_design
}
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $build/reports/groute_congestion_design.rpt

estimate_parasitics -global_routing
repair_with_reach repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
# Hold delay cells where the level frees them (HOLD_DELAY_CELLS)
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
repair_with_reach repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $build/reports/groute_congestion_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_clock_skew
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_wire_length -net * -global_route -summary

estimate_parasitics -global_routing -spef_file $build/5_1_grt_estimate.spef
write_verilog $build/5_1_grt.v

write_db $build/5_1_grt.odb
