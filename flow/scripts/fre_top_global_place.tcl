# fre_top global placement: port buffers, the north strip for the write port, then timing- and
# routability-driven placement

source [file dirname [info script]]/load.tcl
read_db $build/2_4_pdn.odb
read_timing_setup

buffer_ports -inputs -outputs

# The write port's pins stand on the north edge above the tiles, 60 um and more from the band,
# and no repeater can stand on a tile. So the port's first stage stays beside its pins: the
# buffers of every north pin, the write-data registers and their column clock gates are held in
# the north strip during global placement. Each register then drives its SRAMs across the tile
# with a whole cycle, where the port's budget left 530 ps for the same wire (252 slew misses and
# -17 ps of setup in the second routed top).
set block [ord::get_db_block]
set core [$block getCoreArea]
set top_tile 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fre_tile"} {
    set top_tile [expr {max($top_tile, [[$inst getBBox] yMax])}]
  }
}
set halo [expr {round($::env(TILE_NORTH_HALO) * [$block getDbUnitsPerMicron])}]
set strip_bottom [expr {$top_tile + $halo}]
if {$strip_bottom >= [$core yMax]} {
  error "fre_top_global_place: no north strip above the tiles (TOP_NORTH_STRIP)"
}
set region [odb::dbRegion_create $block north_ports]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] $strip_bottom [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region north_ports]

# Pin buffers
set held 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    continue
  }
  set box [[lindex $pins 0] getBBox]
  if {[$box yMin] < [$core yMax]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $group addInst $inst
      incr held
    }
  }
}
puts "fre_top_global_place: $held port buffers held in the north strip"
if {$held < 1024} {
  error "fre_top_global_place: only $held north port buffers, expected the 1024 write-data bits and more"
}

# Write-data registers and their gates
set registers 0
set gates 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match {u_feeder.g_column\[*\].write_data_q*} $name]} {
    $group addInst $inst
    incr registers
  } elseif {[string match {u_feeder.g_column\[*\].u_write_gate.gate} $name]} {
    $group addInst $inst
    incr gates
  }
}
puts "fre_top_global_place: $registers write-data registers and $gates write gates held in the north strip"
if {$registers != 1024 || $gates != 8} {
  error "fre_top_global_place: $registers write-data registers and $gates write gates, expected 1024 and 8"
}

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# The held cells now stand in the strip, and the region goes: the legalizer treats it as closed to
# every other cell, which left the placer's own repair buffers there without a site.
foreach inst [$group getInsts] {
  $group removeInst $inst
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

write_db $build/3_1_global_place.odb
