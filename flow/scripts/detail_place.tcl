# Legal placement

source [file dirname [info script]]/load.tcl
read_db $build/3_3_repair.odb

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/3_place.odb
