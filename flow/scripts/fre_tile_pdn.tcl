# fre_tile power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/supply_pads.tcl
read_db $build/2_3_tapcell.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen
# The via stacks' M3 pads, grown so that no side is a short edge of the kit's spacing table
puts "[file tail [info script]]: [widen_supply_pads M3 0.037] supply pads on M3 grown to 37 nm or more"

write_db $build/2_4_pdn.odb
