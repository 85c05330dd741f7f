# Well taps and row ends

source [file dirname [info script]]/load.tcl
read_db $build/2_2_floorplan.odb

# Taps every 20 um in a checkerboard keep every cell within 10 um of a tap on both wells,
# against the 30 um that the kit allows. The tap doubles as the row end.
set tap TAPCELL_ASAP7_75t_[dict get $vt_tags [lindex $::env(ASAP7_USE_VT) 0]]
# tapcell cuts the rows around the macros again with its halo first. A floorplan that cut its
# own rows, with halos that differ by edge, sets TAPCELL_HALO to 0.
set halo {}
if {[info exists ::env(TAPCELL_HALO)]} {
  set halo [list -halo_width_x $::env(TAPCELL_HALO) -halo_width_y $::env(TAPCELL_HALO)]
} elseif {[info exists ::env(MACRO_HALO)]} {
  set halo [list -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)]
}
tapcell -distance 20 -tapcell_master $tap -endcap_master $tap {*}$halo

write_db $build/2_3_tapcell.odb
