# Clock tree, then setup and hold repair against the built tree

source [file dirname [info script]]/load.tcl
read_db $build/3_place.odb
read_timing_setup

# The platform estimates clock wires at 51 ohm/um, far above the M4 to M6 where the tree
# is routed, so they are estimated on M5.
set_wire_rc -clock -layer M5

# Tree
repair_clock_inverters
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets
detailed_placement

# Port budgets follow the tree
# The SDC is read again once the tree is marked built, so that the port delays count
# from the registers' mean clock arrival and the clocks are propagated.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Setup, then hold at both corners
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

write_db $build/4_cts.odb
