# Stand-alone SDC of one level in one mode (SIGNOFF_MODE), written with its port budgets measured

source [file dirname [file dirname [file normalize [info script]]]]/flow/scripts/load.tcl
read_db $build/6_final.odb
read_spef $build/6_final.spef

# The SDC measures the clock arrival for its port budgets, so the clock is propagated on the
# extracted parasitics first. write_sdc then gives every budget its measured reference pin and
# leaves out the environment variables and the helper procedures.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp $::env(VIEW_SDC)
