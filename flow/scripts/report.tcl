# Placed timing and size at the slow corner, for the mode in SIGNOFF_MODE

source [file dirname [info script]]/load.tcl
read_db $build/3_place.odb
read_timing_setup
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mode $::env(SIGNOFF_MODE)
file mkdir $build/reports
set out [open $build/reports/place_$mode.rpt w]

# Cells, area and Vt mix
set cells 0
set flops 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name]} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match SDFH* $name]} {
    incr flops
  }
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $out "design $::env(DESIGN_NAME), mode $mode, SS corner, placement parasitics"
puts $out [format "cells %d (scan flops %d, SLVT %.1f%%), cell area %.1f um2, core %.1f um2" \
  $cells $flops [expr {100.0 * $slvt / $cells}] $area $core_area]

# Setup and hold
puts $out [format "setup WNS %.1f ps, TNS %.1f ps" [sta::format_time [sta::worst_slack_cmd max] 4] \
  [sta::format_time [sta::total_negative_slack_cmd max] 4]]
puts $out [format "hold WNS %.1f ps (ideal clocks)" [sta::format_time [sta::worst_slack_cmd min] 4]]

# Worst endpoints with their logic depth
puts $out "\nslack_ps depth startpoint endpoint"
foreach path_end [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
  set pins [lreverse [[$path_end path] pins]]
  set start [lindex $pins 0]
  set depth 0
  foreach pin [lrange $pins 0 end-1] {
    if {[$pin is_top_level_port] || [regexp {^(SDF|DFF|ICG)} [[[$pin instance] liberty_cell] name]]} {
      set start $pin
      set depth 0
    } elseif {[$pin is_driver]} {
      incr depth
    }
  }
  puts $out [format "%8.1f %5d %s %s" [sta::format_time [$path_end slack] 4] $depth \
    [get_full_name $start] [get_full_name [$path_end pin]]]
}

# Electrical limits
puts $out ""
puts $out "max slew violations [sta::max_slew_violation_count]"
puts $out "max capacitance violations [sta::max_capacitance_violation_count]"

close $out
sta::redirect_file_begin $build/reports/place_${mode}_paths.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
sta::redirect_file_end
puts [exec cat $build/reports/place_$mode.rpt]
