# Clock tree, then setup and hold repair against the built tree

source [file dirname [info script]]/load.tcl
read_db $build/3_place.odb
read_timing_setup

# The platform estimates clock wires at 51 ohm/um, far above the M4 to M6 where the tree
# is routed, so they are estimated on M5.
set_wire_rc -clock -layer M5

# Own clock structure of the level (CLOCK_PLAN), which names the nets for the tree builder
set tree_nets {}
if {[info exists ::env(CLOCK_PLAN)]} {
  source [file dirname [info script]]/$::env(CLOCK_PLAN)
  # The tree builder splits the list at blanks and looks the names up as they are, escapes too.
  set tree_nets [list -clk_nets [join [build_top_clock] " "]]
  # By default, clock gates and SRAMs share leaves across up to 254 um, whose wires then
  # arrive 150 ps late on ASAP7's M5.
  lappend tree_nets -macro_clustering_size $::env(CTS_MACRO_CLUSTER_SIZE) \
    -macro_clustering_max_diameter $::env(CTS_MACRO_CLUSTER_DIAMETER)
}

# Tree
repair_clock_inverters
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets {*}$tree_nets
legalize

# Port budgets follow the tree
# The SDC is read again once the tree is marked built, so that the port delays count
# from the registers' mean clock arrival and the clocks are propagated.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
if {[info exists ::env(CLOCK_PLAN)]} {
  pull_far_leaves
  legalize
  estimate_parasitics -placement
  lift_clock_gates
  hang_srams
  hang_late_leaves
  balance_branches [tile_insertion]
  legalize
  # The steps above place each correction by a fixed estimate (30 ps a repeater), and on the
  # tree of top-route-10 they left clk_late_2's leaves 37 ps before the registers' mean and the
  # leaves behind two clock net repeaters 50 to 65 ps after it on these same placement
  # estimates (skew through both levels 102.2 ps at SS on them). So the early subtrees are
  # delayed by measured buffers, as in the ECO, the late leaves are hung again, and the
  # branches balanced again, each measured on the estimates.
  if {[info exists ::env(CLOCK_TREE_EARLY_PS)]} {
    source [file dirname [info script]]/clock_corrections.tcl
    estimate_parasitics -placement
    lift_gates_above_root $::env(CLOCK_GATE_ROOT_LATE_PS)
    legalize
    estimate_parasitics -placement
    delay_early_branches $::env(CLOCK_TREE_EARLY_PS) $::env(ECO_EARLY_BRANCH_BUFFER) \
      $::env(ECO_EARLY_BRANCH_MAX) clk_tree_early
    legalize
    hang_late_leaves [llength [get_cells -quiet clk_late_*]]
    balance_branches [tile_insertion]
    legalize
  }
  # The steps above move registers' clock arrivals after the constraints were read, and the
  # port budgets count from the register that lay nearest the mean then: in the top's trial
  # of the late-leaf step, that register ended 11.7 ps before the final mean, and in
  # top-route-5 37.4 ps after it, so the hold repair here counted the write port's inputs
  # 37 ps late. A level with a clock plan therefore repairs in a session of its own
  # (cts_repair.tcl), which reads the constraints again from the final tree.
  write_db $build/4_1_tree.odb
  exit
}
set ::cts_inline 1
source [file dirname [info script]]/cts_repair.tcl
