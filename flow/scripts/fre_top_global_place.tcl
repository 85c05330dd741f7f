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

# The level's slew limit of 320 ps on every pin (constraints/fre_top.sdc) counts from the
# placement repair on. Global placement's timing-driven mode buffers nets on trial with the
# constraints, and with the limit at the tiles' pins the placement of trial top-fix-1 came out
# different and its global route overflowed for 30 iterations and more. With the limit out of
# reach here (the cells keep their own), trial top-fix-3 routed with 10 extra iterations.
set_max_transition 1e6 [current_design]
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Registers out of the strip
# Only the write port's registers and gates belong in the strip, where the clock comes from the
# write gates' trees. The placer may leave another register over a north tile, near the north
# pins: in top-route-8 it left the command register u_control.row_mask[10] at y = 209.2 um, by the
# command pins, the legalizer took it up into the strip, the nearest free row, and the tree
# builder hung it on an upper net of the register tree 91 um away (70.1 ps of clock-pin slew at
# TT against 60 ps). So every other register or clock gate that stands above the band moves to
# the nearest point of a row in the band, where the legalizer then places it. The band's top
# row at the same x is not enough: over an SRAM it holds no sites, and the strip was again the
# nearest free row for u_control.row_mask[15] (trial top-fix-3).
set held_insts [dict create]
foreach inst [$group getInsts] {
  dict set held_insts [$inst getName] 1
}
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fre_tile" && [[$inst getBBox] yMin] > ([$core yMin] + [$core yMax]) / 2} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
  }
}
set band_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $band_top && [$box yMin] > ([$core yMin] + [$core yMax]) / 4} {
    lappend band_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $band_rows] == 0} {
  error "fre_top_global_place: no rows in the band below y = $band_top"
}
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master getType] ne "CORE" || [dict exists $held_insts [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$y + [$master getHeight] <= $band_top} {
    continue
  }
  set best {}
  foreach row $band_rows {
    lassign $row rx0 ry0 rx1 ry1
    set nx [expr {min(max($x, $rx0), $rx1 - [$master getWidth])}]
    set d [expr {abs($nx - $x) + abs($ry0 - $y)}]
    if {$best eq {} || $d < [lindex $best 0]} {
      set best [list $d $nx $ry0]
    }
  }
  $inst setLocation [lindex $best 1] [lindex $best 2]
  incr moved
}
puts "fre_top_global_place: $moved registers above the band moved to its nearest rows"

# The held cells now stand in the strip, and the region goes: the legalizer treats it as closed to
# every other cell, which left the placer's own repair buffers there without a site.
foreach inst [$group getInsts] {
  $group removeInst $inst
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

write_db $build/3_1_global_place.odb
