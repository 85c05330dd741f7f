# Electrical repair and setup repair on the placed netlist

source [file dirname [info script]]/load.tcl
read_db $build/3_2_scan_stitch.odb
set block [ord::get_db_block]
read_timing_setup
source [file dirname [info script]]/tile_bounds.tcl
estimate_parasitics -placement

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
