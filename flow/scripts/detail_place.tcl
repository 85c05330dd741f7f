# Legal placement

source [file dirname [info script]]/load.tcl
read_db $build/3_3_repair.odb

if {[info exists ::env(SPARE_CELLS)]} {
  set block [ord::get_db_block]
  source [file dirname [info script]]/spares.tcl
}

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/3_place.odb
