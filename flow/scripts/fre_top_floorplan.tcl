# fre_top outline, tiles, SRAMs, rows, tracks and pins

source [file dirname [info script]]/load.tcl
read_db $build/2_1_scan_swap.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

proc microns {length} {
  global dbu
  return [expr {double($length) / $dbu}]
}

# Tiles and SRAMs by master
set tiles {}
set srams {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  if {[$master getName] eq "fre_tile"} {
    lappend tiles [list $name $inst]
  } else {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      lappend srams [list $name $inst]
    }
  }
}
set tiles [lsort -dictionary -index 0 $tiles]
if {[llength $tiles] != 8 || [llength $srams] != 16} {
  error "floorplan: [llength $tiles] tiles and [llength $srams] SRAMs, expected 8 and 16"
}
set tile_master [$db findMaster fre_tile]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set sram_master [[lindex $srams 0 1] getMaster]
set sram_width [microns [$sram_master getWidth]]

# Outline
# Four tiles and three channels c across, two tile rows around the SRAM band b and the north
# strip n down, inside an edge e. The utilization outside the tiles follows, and the channel
# that would give exactly CORE_UTILIZATION is
#   c = ((A / u + 8 W H) / (2 H + b + n) - 4 W) / 3, with n the north strip
set edge_x [expr {ceil($::env(TOP_EDGE) / $site_width) * $site_width}]
set edge_y [expr {ceil($::env(TOP_EDGE) / $row_height) * $row_height}]
set b [expr {ceil($::env(TOP_BAND) / $row_height) * $row_height}]
set channel [expr {floor($::env(TOP_CHANNEL) / $site_width) * $site_width}]
set u [expr {$::env(CORE_UTILIZATION) / 100.0}]
# A strip of rows between the north tiles and the die edge holds the write port's pin buffers
# and data registers beside its pins, which otherwise drive 60 to 130 um of wire to the band.
set north [expr {ceil($::env(TOP_NORTH_STRIP) / $row_height) * $row_height}]
set core_height [expr {2 * $tile_height + $b + $north}]
# Two sites of slack let place_macro move the mirrored tiles until their pins sit on the M5 tracks.
set core_width [expr {4 * $tile_width + 3 * $channel + 2 * $site_width}]
set die_width [expr {$core_width + 2 * $edge_x}]
set die_height [expr {$core_height + 2 * $edge_y}]
set used [expr {100.0 * $cell_area / ($core_width * $core_height - 8 * $tile_width * $tile_height)}]
set target_channel [expr {(($cell_area / $u + 8 * $tile_width * $tile_height) / $core_height - 4 * $tile_width) / 3}]
puts [format "floorplan: cells and SRAMs %.1f um2, tiles %.3f x %.3f um, channels %.3f um" \
  $cell_area $tile_width $tile_height $channel]
puts [format "floorplan: die %.3f x %.3f um, %.0f um2 (%.3f:1), %.1f%% used outside the tiles, %.0f%% would need %.2f um channels" \
  $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}] $used \
  $::env(CORE_UTILIZATION) $target_channel]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $edge_x $edge_y [expr {$die_width - $edge_x}] [expr {$die_height - $edge_y}]]
source $platform/openRoad/make_tracks.tcl

# Tiles
# Tile j sits in column j mod 4, T0 to T3 north and T4 to T7 south. Mirroring turns every
# tile's pin edge toward the band and every partial toward the centre.
set band_bottom [expr {$edge_y + $tile_height}]
set band_top [expr {$band_bottom + $b}]
proc orientation {name} {
  foreach rule $::env(MACRO_ORIENT) {
    lassign [split $rule :] pattern allowed
    if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
      return [lindex [split $allowed ,] 0]
    }
  }
  error "floorplan: no orientation for $name"
}
foreach entry $tiles {
  lassign $entry name inst
  regexp {\[([0-9]+)\]} $name -> index
  set column [expr {$index % 4}]
  set x [expr {$edge_x + $column * ($tile_width + $channel)}]
  set y [expr {$index < 4 ? $band_top : $edge_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [orientation $name]
}

# SRAMs
# The pair for tile j sits in column j mod 4 under that tile's row pins, bank A mirrored
# so that both pin edges face the feeder channel between them. The pair for the north
# tile takes the outer place. Columns 0 and 1 fill from the west, 2 and 3 from the east.
set feeder $::env(FEEDER_CHANNEL)
set pair_west {}
set pair_width [expr {2 * $sram_width + $feeder}]
set pair_gap [expr {2 * $::env(MACRO_HALO)}]
set sram_y [expr {$band_bottom + $::env(MACRO_HALO)}]
foreach entry $srams {
  lassign $entry name inst
  if {![regexp {\[([0-9]+)\].*_(a|b)_} $name -> index bank]} {
    error "floorplan: $name has no column and bank"
  }
  set column [expr {$index % 4}]
  set slot [expr {$index < 4 ? 0 : 1}]
  set west [expr {$edge_x + $column * ($tile_width + $channel)}]
  if {$column < 2} {
    set pair_x [expr {$west + $::env(SRAM_END_GAP) + $slot * ($pair_width + $pair_gap)}]
  } else {
    set pair_x [expr {$west + $tile_width - $::env(SRAM_END_GAP) - $pair_width - $slot * ($pair_width + $pair_gap)}]
  }
  dict set pair_west $index $pair_x
  set x [expr {$bank eq "a" ? $pair_x : $pair_x + $sram_width + $feeder}]
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation [orientation $name]
}

# Rows around the macros
# cut_rows leaves row pieces where the halos of a tile and of two SRAMs overlap, so a row
# that still meets a halo afterwards is removed as well. cut_rows knows one halo for every
# edge, so the strip's rows above the north tiles, whose north edge keeps TILE_NORTH_HALO, are
# taken down before it and put back whole after it.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set north_halo [expr {round($::env(TILE_NORTH_HALO) * $dbu)}]
set north_top 0
foreach entry $tiles {
  set north_top [expr {max($north_top, [[[lindex $entry 1] getBBox] yMax])}]
}
set strip_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= $north_top + $north_halo} {
    lassign [$row getOrigin] x y
    lappend strip_rows [list [$row getName] [$row getSite] $x $y [$row getOrient] \
      [$row getDirection] [$row getSiteCount] [$row getSpacing]]
  }
}
if {[llength $strip_rows] == 0} {
  error "floorplan: no rows in the north strip (TOP_NORTH_STRIP)"
}
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $north_top + $north_halo} {
    odb::dbRow_destroy $row
  }
}
foreach entry $strip_rows {
  odb::dbRow_create $block {*}$entry
}
puts "floorplan: [llength $strip_rows] rows in the north strip, [microns $north_halo] um above the tiles"
set keepouts {}
foreach entry [concat $tiles $srams] {
  set box [[lindex $entry 1] getBBox]
  set top_halo [expr {[$box yMax] == $north_top ? $north_halo : $halo}]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $top_halo}]]
}
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      odb::dbRow_destroy $row
      incr removed
      break
    }
  }
}
puts "floorplan: $removed row pieces inside macro halos removed"

# Feeder channel mouths
# Write data of the south tile enters each feeder channel at the band's north end, and row
# data leaves at both ends. Soft blockages there keep global placement from filling the
# mouths (11 gcells of the first trial route overflowed at one), while the legalizer may still
# use them.
set mouth [expr {round($::env(FEEDER_MOUTH) * $dbu)}]
set mouths 0
foreach entry $srams {
  lassign $entry name inst
  if {![string match *_a_* $name]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMax]
  set x1 [expr {$x0 + round($feeder * $dbu)}]
  foreach {y0 y1} [list [expr {round($band_top * $dbu) - $mouth}] [expr {round($band_top * $dbu)}] \
      [expr {round($band_bottom * $dbu)}] [expr {round($band_bottom * $dbu) + $mouth}]] {
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setSoft
    incr mouths
  }
}
puts "floorplan: $mouths soft blockages at the feeder channel mouths"

# Pins
# Write data for tile k enters right above the SRAM pair of tile k, so that the pin buffers, the
# write-data registers in the strip and the SRAMs stand in one vertical line and every data wire
# can cross the north tile straight down on M7. With the pins spread over the tile's width, the
# third top's global route over the north tiles did not converge in 50 congestion iterations.
# Commands and the write handshake enter around the channel between T1 and T2, the result port
# and hold at the south centre, APB, scan and rst_n on the west edge of the band. clk enters at
# the southwest corner.
proc port_names {pattern} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}
proc span {edge from to} {
  return [format "%s:%.3f-%.3f" $edge $from $to]
}

# Each tile's 128 write-data pins are spread evenly over its SRAM pair's width, one every five
# or six M7 tracks, in bit order from west to east, so that each bit's pin buffer and register
# stand in the strip right under its pin. Packed at two tracks (16.3 um for 128 pins), they drew
# their cells up to 30 um sideways, and the ten-row strip overflowed on M2 to M6 (trial
# top-abut-1).
set centre [expr {$die_width / 2}]
set command_half $::env(COMMAND_PIN_HALF_SPAN)
set pin_layer [[$db getTech] findLayer $::env(PIN_LAYER_VERTICAL)]
lassign [[$block findTrackGrid $pin_layer] getGridPatternX 0] track_origin track_count track_step
set pin_width [expr {[$pin_layer getWidth] / double($dbu)}]
# The pin's depth gives it the layer's minimum area, as place_pins does.
set pin_depth [expr {ceil([$pin_layer getArea] / $pin_width * $dbu) / $dbu}]
for {set tile 0} {$tile < 8} {incr tile} {
  set from [dict get $pair_west $tile]
  set to [expr {$from + $pair_width}]
  if {$to > $centre - $command_half && $from < $centre + $command_half} {
    error "floorplan: write data of tile $tile would meet the command pins"
  }
  set pitch [expr {($to - $from) / 128.0}]
  set last -1
  for {set i 0} {$i < 128} {incr i} {
    set x [expr {round(($from + ($i + 0.5) * $pitch) * $dbu)}]
    set track [expr {round(double($x - $track_origin) / $track_step)}]
    if {$track <= $last + 1} {
      error "floorplan: write-data pins of tile $tile closer than two tracks"
    }
    set last $track
    place_pin -pin_name "wr_data\[[expr {128 * $tile + $i}]\]" -layer $::env(PIN_LAYER_VERTICAL) \
      -location [list [microns [expr {$track_origin + $track * $track_step}]] $die_height] \
      -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
  }
}
set command_pins [concat [port_names wr_valid] [port_names wr_last] [port_names wr_ready] \
  [port_names cmd_valid] [port_names cmd_first] [port_names cmd_last] [port_names cmd_tag*] \
  [port_names cmd_mask*] [port_names cmd_seed*]]
set_io_pin_constraint -group -order -pin_names $command_pins \
  -region [span top [expr {$centre - $command_half}] [expr {$centre + $command_half}]]
set result_pins [concat [port_names hold] [port_names res_ready] [port_names res_valid] \
  [port_names res_flags*] [port_names res_tag*] [port_names res_data*]]
set_io_pin_constraint -group -order -pin_names $result_pins \
  -region [span bottom [expr {$centre - 20}] [expr {$centre + 20}]]
set west_pins [concat [port_names rst_n] [port_names scan_en] [port_names scan_in*] \
  [port_names scan_out*] [port_names pclk] [port_names presetn] [port_names psel] \
  [port_names penable] [port_names pwrite] [port_names pprot*] [port_names pstrb*] \
  [port_names paddr*] [port_names pwdata*] [port_names pready] [port_names pslverr] [port_names prdata*]]
set_io_pin_constraint -group -order -pin_names $west_pins \
  -region [span left [expr {$band_bottom + 2}] [expr {$band_top - 2}]]

# clk is one track wide, as the other M7 pins: the kit's M7.W.3 forbids an M7 width that is an
# even multiple of the layer's minimum width (64 nm among them).
place_pin -pin_name clk -layer $::env(CLOCK_PIN_LAYER) -location [list 1.0 0] \
  -pin_size [list $pin_width 0.4] -force_to_die_boundary
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) \
  -min_distance 0.128 -exclude right:*

write_db $build/2_2_floorplan.odb
