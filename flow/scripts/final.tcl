# Final database, DEF, netlist and extracted parasitics

source [file dirname [info script]]/load.tcl
read_db $build/6_1_fill.odb
global_connect

# A net named like an instance makes a netlist that Verilog readers reject, so such a net
# takes the suffix _net, as the clock buffers' nets of later builds do.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    puts "final: net [$net getName] renamed"
    $net rename [$net getName]_net
  }
}

# Views
# Extraction drops the router's patches, so the database and the DEF are written first.
write_db $build/6_final.odb
write_def $build/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/6_final.v

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
