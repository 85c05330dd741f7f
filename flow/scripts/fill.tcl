# Filler cells in every free site

source [file dirname [info script]]/load.tcl
read_db $build/5_3_route.odb

# Plain fillers only, since decap cells placed after routing can break spacing to the
# wires. Each gap takes the implant of its neighbours, so every Vt has its own.
set fillers {}
foreach vt $::env(ASAP7_USE_VT) {
  set tag [dict get $vt_tags $vt]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose

write_db $build/6_1_fill.odb
