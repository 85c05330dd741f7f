# Setup and hold repair against the built tree
# The tile runs it in the tree's session (cts.tcl). A level with a clock plan runs it in a session
# of its own from the final tree (4_1_tree.odb), so that the constraints' port budgets count
# from that tree's mean clock arrival.

if {![info exists ::cts_inline]} {
  source [file dirname [info script]]/load.tcl
  read_db $build/4_1_tree.odb
  set ::clock_tree_built 1
  read_timing_setup
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
source [file dirname [info script]]/tile_bounds.tcl
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Setup, then hold at both corners
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
# Hold delay cells where the level frees them (HOLD_DELAY_CELLS)
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
repair_with_reach repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)

legalize
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Flat timing reads the tree on these estimates for the skew through both levels.
estimate_parasitics -placement -spef_file $build/4_cts_estimate.spef
write_verilog $build/4_cts.v

write_db $build/4_cts.odb
report_clock_latency -include_internal_latency
