# fre_top power grid: M1 and M2 rails, M5 to M9 straps, via stacks to the tiles' M6 and the SRAMs' M4

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/supply_pads.tcl
read_db $build/2_3_tapcell.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M6 straps stand every 5.4 um: at 10.8 um the rows at the band's north end, beside the SRAMs'
# supply pins, read 1.6% of static drop. The offset puts a pair in the middle of the north
# strip, whose rails have no other way up.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set north_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fre_tile"} {
    set north_top [expr {max($north_top, [[$inst getBBox] yMax])}]
  }
}
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set strip_middle [expr {(($north_top + [$core yMax]) / 2.0 - [$core yMin]) / $dbu}]
set m6_offset [expr {fmod($strip_middle - ($m6_width + $m6_spacing) / 2.0, $m6_pitch)}]
puts [format "fre_top_pdn: M6 pairs from %.3f um every %.1f um, one in the north strip at %.3f um" \
  $m6_offset $m6_pitch $strip_middle]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 4.088
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 arrays break the deck's cut spacing, so they get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# The default V8 arrays leave wires that the GDS check rejects, so they get a wider cut pitch.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles, fed from M7 onto their M6 supply pins
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells fre_tile -grid_over_boundary
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs, fed from M5 onto their M4 supply pins
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
# The via stacks' M3 pads, grown so that no side is a short edge of the kit's spacing table
puts "[file tail [info script]]: [widen_supply_pads M3 0.037] supply pads on M3 grown to 37 nm or more"

write_db $build/2_4_pdn.odb
