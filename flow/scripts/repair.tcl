# Electrical repair and setup repair on the placed netlist

source [file dirname [info script]]/load.tcl
read_db $build/3_2_scan_stitch.odb
set block [ord::get_db_block]
read_timing_setup
source [file dirname [info script]]/tile_bounds.tcl
estimate_parasitics -placement

# Column drivers of the tiles' broadcast inputs (top only: TILE_COLUMN_DRIVERS)
# The row commands, hold and the tiles' reset go from the band's middle to all eight tiles. The
# tiles stand in four columns, a north and a south tile each, whose input pins face each other
# across the band at one x, and each column has a free row channel between its two SRAMs at that
# x. A net from the band's middle to a column's pins ends at the tiles' edges, and the repairs
# put its repeaters on its Steiner tree, where a point over a tile is legalized into the nearest
# free row: for the east column that was the north strip, 60 um and more above the pins, and
# row_valid reached tiles 3 and 7 at 420.9 and 352.5 ps (trial top-fix-2, limit 320 ps). So each
# such net gets a buffer of its own for each column that it reaches, at the nearest band site to
# the middle of that column's pins, which drives only those pins; the net then ends in the band,
# and the repairs size the buffers and repeat the net that feeds them.
if {[info exists ::env(TILE_COLUMN_DRIVERS)]} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set column_master [[ord::get_db] findMaster $::env(TILE_COLUMN_BUFFER)]
  if {$column_master eq "NULL"} {
    error "repair: no cell $::env(TILE_COLUMN_BUFFER) for the column drivers"
  }
  # The band lies between the south tiles' tops and the north tiles' bottoms
  set mid_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set band_bottom [$core yMin]
  set band_top [$core yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fre_tile"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] > $mid_y} {
      set band_top [expr {min($band_top, [$box yMin])}]
    } else {
      set band_bottom [expr {max($band_bottom, [$box yMax])}]
    }
  }
  set band_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $band_bottom && [$box yMax] <= $band_top} {
      lappend band_rows [list [$box xMin] [$box yMin] [$box xMax]]
    }
  }
  if {[llength $band_rows] == 0} {
    error "repair: no rows in the band for the column drivers"
  }
  set patterns {}
  foreach name $::env(TILE_COLUMN_DRIVERS) {
    lappend patterns [string map {[ \\[ ] \\]} $name]
  }
  set drivers 0
  set driven_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    # Tile pins of the net by column (the tile's x)
    set columns [dict create]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] ne "fre_tile"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set match 0
      foreach pattern $patterns {
        if {[string match $pattern $pin]} {
          set match 1
        }
      }
      if {$match} {
        dict lappend columns [[$inst getBBox] xMin] $iterm
      }
    }
    if {[dict size $columns] == 0} {
      continue
    }
    incr driven_nets
    dict for {column iterms} $columns {
      set sx 0
      set sy 0
      foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          error "repair: no position for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set cx [expr {$sx / [llength $iterms]}]
      set cy [expr {$sy / [llength $iterms]}]
      set best {}
      foreach row $band_rows {
        lassign $row rx0 ry0 rx1
        set nx [expr {min(max($cx - [$column_master getWidth] / 2, $rx0), $rx1 - [$column_master getWidth])}]
        set d [expr {abs($nx - $cx) + abs($ry0 - $cy)}]
        if {$best eq {} || $d < [lindex $best 0]} {
          set best [list $d $nx $ry0]
        }
      }
      set name "column_driver_$drivers"
      set inst [odb::dbInst_create $block $column_master $name]
      $inst setLocation [lindex $best 1] [lindex $best 2]
      $inst setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${name}_net]
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
      }
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $output
      incr drivers
    }
  }
  puts "repair: $drivers column drivers for $driven_nets tile input nets"
  if {$driven_nets == 0} {
    error "repair: no tile input net matches TILE_COLUMN_DRIVERS"
  }
  estimate_parasitics -placement
}

# Drivers of long nets (top only: CROSSING_SPAN_UM)
# A net from the north strip to the SRAM band crosses a north tile, where no repeater can
# stand, and routes 1.4 to 2.4 times its span over M7 with a detour that changes with every
# route. Its driver sets the slew: an SDFHx1 write-data register drove 40.7 fF at 459 ps in one
# ECO trial, and every ECO of the routed top left a different set of such nets over the 320 ps
# limit. So every standard cell that drives a net spanning more than CROSSING_SPAN_UM (in x or
# y) takes at least CROSSING_DRIVE times the unit drive of its family and threshold voltage
# (SDFHx1 to SDFHx3, 8% wider), before the repair; clock nets are left to the tree.
if {[info exists ::env(CROSSING_SPAN_UM)]} {
  set span [expr {round($::env(CROSSING_SPAN_UM) * [$block getDbUnitsPerMicron])}]
  set grown 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$net getTermBBox]
    if {max([$box dx], [$box dy]) <= $span} {
      continue
    }
    set clock 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock 1
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$clock || $driver eq "NULL"} {
      continue
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^([A-Z][A-Za-z0-9]*)x([0-9]+)f?_ASAP7_75t_([A-Z]+)$} $master -> family size vt]} {
      continue
    }
    if {$size >= $::env(CROSSING_DRIVE)} {
      continue
    }
    set target {}
    foreach cell [get_lib_cells */${family}x*_ASAP7_75t_$vt] {
      set name [get_name $cell]
      if {[regexp "^${family}x(\\d+)f?_ASAP7_75t_$vt\$" $name -> drive] && $drive >= $::env(CROSSING_DRIVE)
          && ($target eq {} || $drive < [lindex $target 0])} {
        set target [list $drive $name]
      }
    }
    if {$target ne {}} {
      $driver swapMaster [[ord::get_db] findMaster [lindex $target 1]]
      incr grown
    }
  }
  puts "repair: $grown drivers of nets over $::env(CROSSING_SPAN_UM) um grown to x$::env(CROSSING_DRIVE) or more"
  estimate_parasitics -placement
}

repair_design
set low_vt [dict get $vt_tags [lindex $::env(ASAP7_USE_VT) 0]]
repair_tie_fanout TIELOx1_ASAP7_75t_$low_vt/L
repair_tie_fanout TIEHIx1_ASAP7_75t_$low_vt/H

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
report_worst_slack -max
report_tns

write_db $build/3_3_repair.odb
