# fre_tile outline, rows, tracks and pins

source [file dirname [info script]]/load.tcl
read_db $build/2_1_scan_swap.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# Cell area after the scan swap
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {$cell_area / ($::env(CORE_UTILIZATION) / 100.0)}]

# Outline from the top floorplan
# The top die holds four tiles and three channels across, and two tile rows around the
# SRAM band down, inside an edge e on every side, at an aspect r of 5:2.
#   4 W + 3 c + 2 e = r (2 H + b + 2 e), with W and H the tile's die and m its core margin,
# so the core width is w = alpha + (r/2) h with alpha = (r (4 m + b + 2 e) - 3 c - 2 e) / 4 - 2 m,
# and w h = A, the core area, gives h = (sqrt(alpha^2 + 2 r A) - alpha) / r.
set r $::env(TOP_ASPECT)
set e $::env(TOP_EDGE)
set c $::env(TOP_CHANNEL)
set b $::env(TOP_BAND)
set m $::env(CORE_MARGIN)
set alpha [expr {($r * (4 * $m + $b + 2 * $e) - 3 * $c - 2 * $e) / 4.0 - 2 * $m}]
set core_height [expr {(sqrt($alpha * $alpha + 2 * $r * $core_area) - $alpha) / $r}]
set core_width [expr {$core_area / $core_height}]

set rows [expr {int(ceil($core_height / $row_height))}]
set sites [expr {int(ceil($core_width / $site_width))}]
set margin_rows [expr {int(round($m / $row_height))}]
set margin_sites [expr {int(round($m / $site_width))}]
set core_x [expr {$margin_sites * $site_width}]
set core_y [expr {$margin_rows * $row_height}]
set die_width [expr {(2 * $margin_sites + $sites) * $site_width}]
set die_height [expr {(2 * $margin_rows + $rows) * $row_height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$die_width - $core_x}] [expr {$die_height - $core_y}]]
source $platform/openRoad/make_tracks.tcl

set core_used [expr {$rows * $row_height * $sites * $site_width}]
puts [format "floorplan: cells %.1f um2, core %.2f x %.2f um (%.1f%% used), die %.2f x %.2f um" \
  $cell_area [expr {$sites * $site_width}] [expr {$rows * $row_height}] \
  [expr {100.0 * $cell_area / $core_used}] $die_width $die_height]

# Pins
# Every signal pin is on the south edge, which faces the SRAM band in each of the four
# orientations at the top. The partial leaves from the east end, which the mirrored
# copies turn toward the merge root.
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
proc edge_span {from to} {
  global die_width
  return [format "bottom:%.3f-%.3f" [expr {$from * $die_width}] [expr {$to * $die_width}]]
}

set row_pins [port_names row_data*]
set control_pins [concat [port_names scan_in*] [port_names scan_en] [port_names rst] \
  [port_names hold] [port_names clk] [port_names row_valid] [port_names row_first] \
  [port_names row_last] [port_names row_context*] [port_names row_mask*] [port_names scan_out*]]
set partial_pins [concat [port_names part_valid] [port_names part_first] \
  [port_names part_flags*] [port_names part_data*]]

set placed [llength [concat $row_pins $control_pins $partial_pins]]
set ports [llength [$block getBTerms]]
if {$placed != $ports} {
  error "floorplan: $placed of $ports ports have a place on the edge"
}

set_io_pin_constraint -group -order -pin_names $row_pins -region [edge_span 0.02 0.58]
set_io_pin_constraint -group -order -pin_names $control_pins -region [edge_span 0.61 0.73]
set_io_pin_constraint -group -order -pin_names $partial_pins -region [edge_span 0.76 0.98]
place_pins -hor_layers M4 -ver_layers $::env(PIN_LAYER) -min_distance 0.192 \
  -exclude left:* -exclude right:* -exclude top:*

write_db $build/2_2_floorplan.odb
