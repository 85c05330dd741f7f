# Routed timing and clock tree of one mode and corner, with extracted parasitics

source [file dirname [info script]]/load.tcl
read_db $build/6_final.odb

# The SDC measures the clock arrival for the port budgets, so it is read after the
# parasitics. Its output loads are timed wrongly until the SPEF is read once more.
read_spef $build/6_final.spef
set ::clock_tree_built 1
read_timing_setup
read_spef $build/6_final.spef

set mode $::env(SIGNOFF_MODE)
set view ${mode}_[string tolower $corner]
file mkdir $build/reports
set out [open $build/reports/final_$view.rpt w]
puts $out "design $::env(DESIGN_NAME), mode $mode, $corner corner, extracted parasitics"

# Setup and hold
foreach {side name} {max setup min hold} {
  puts $out [format "%s WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $name \
    [sta::format_time [sta::worst_slack_cmd $side] 4] \
    [sta::format_time [sta::total_negative_slack_cmd $side] 4] \
    [sta::endpoint_violation_count $side]]
}

# Clock insertion and skew at the registers
set latencies {}
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  lappend latencies [sta::format_time [lindex [dict values $corners] 0] 4]
}
set latencies [lsort -real $latencies]
set first [lindex $latencies 0]
set last [lindex $latencies end]
puts $out [format "clk insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps over %d registers" \
  $first $last [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] \
  [expr {$last - $first}] [llength $latencies]]

# Electrical limits
puts $out "max slew violations [sta::max_slew_violation_count]"
puts $out "max capacitance violations [sta::max_capacitance_violation_count]"
close $out

sta::redirect_file_begin $build/reports/final_${view}_paths.rpt
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
sta::redirect_file_end
puts [exec cat $build/reports/final_$view.rpt]
