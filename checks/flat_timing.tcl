# Flat timing of fre_top with the eight tiles linked in from their own netlist, one mode and corner

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set root [file dirname [file dirname [file normalize [info script]]]]
set mode [setting SIGNOFF_MODE func]
set corner [setting FLAT_CORNER SS]
set out_dir [setting FLAT_OUT $root/build/checks/flat]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

source [file dirname [info script]]/flat_common.tcl

# Netlists
set top_spef [setting FLAT_TOP_SPEF $root/build/fre_top/6_final.spef]
set tile_spef [setting FLAT_TILE_SPEF $root/build/fre_tile/6_final.spef]
read_verilog [setting FLAT_TILE_NETLIST $root/build/fre_tile/6_final.v]
read_verilog [setting FLAT_TOP_NETLIST $root/build/fre_top/6_final.v]
link_design fre_top

set tiles {}
foreach cell [get_cells g_tile*] {
  lappend tiles [get_full_name $cell]
}
set tiles [lsort -dictionary $tiles]

# Parasitics of both levels
# A net that crosses into a tile is joined from both files, so the tiles' files are read
# again whenever the top's is.
proc read_parasitics {} {
  global top_spef tile_spef tiles
  read_spef $top_spef
  foreach tile $tiles {
    read_spef -path $tile $tile_spef
  }
}
read_parasitics

# The SDC measures the clock arrival for the port budgets, so it is read after the
# parasitics. Its output loads are timed wrongly until the SPEF is read once more.
set ::clock_tree_built 1
read_sdc [setting FLAT_SDC $root/constraints/fre_top.sdc]
read_parasitics

set report [open [setting FLAT_REPORT $out_dir/flat_${mode}_[string tolower $corner].txt] w]
proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

puts $report "view $mode $corner"
puts $report "period clk [get_property [get_clocks clk] period]"
puts $report "cells [llength [get_cells -hierarchical *]]"
foreach tile $tiles {
  puts $report "tile $tile [get_property [get_cells $tile] ref_name] [llength [get_cells -quiet $tile/*]]"
}

# Annotation
# Only drivers with a load count, since the tree's dummy loads and unused inputs drive nothing.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
set listed 0
set counted 0
set unannotated {}
set partial ""
foreach line $annotation {
  if {[regexp {^Found (\d+) partially unannotated} $line -> partial]} {
    set listed 0
  } elseif {[regexp {^Found \d+ unannotated} $line]} {
    set listed 1
    set counted 1
  } elseif {$listed && [string trim $line] ne ""} {
    set name [string trim $line]
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > 1} {
      lappend unannotated $name
    }
  }
}
if {!$counted || $partial eq ""} {
  error "flat_timing: report_parasitic_annotation gave no counts"
}
puts $report "annotation unannotated [llength $unannotated] partial $partial"
foreach name [lrange $unannotated 0 19] {
  puts $report "unannotated $name"
}

# Setup and hold of the whole engine
foreach {side name} {max setup min hold} {
  puts $report [format "slack %s %s %s %d" $name [ps [sta::worst_slack_cmd $side]] \
    [ps [sta::total_negative_slack_cmd $side]] [sta::endpoint_violation_count $side]]
}

# Launch registers of the row path
set groups {hold_q row_valid row_first row_last row_mask row_context}
foreach group $groups {
  foreach cell [get_cells -quiet u_control.$group*] {
    puts $report "launch $group [get_full_name $cell]"
  }
}

# Clock gates of every lane
foreach tile $tiles {
  for {set lane 0} {$lane < 4} {incr lane} {
    foreach cell [get_cells -quiet $tile/lanes\[$lane\].lane_unit.*] {
      if {[string match ICG* [get_property $cell ref_name]]} {
        puts $report "gate $tile $lane [get_full_name $cell]"
      }
    }
  }
}

# Paths from the launch registers into the tiles
# The required time less the capture clock's latency and the check's margin gives the capture
# edge, which a multicycle path moves a whole period away.
foreach group $groups {
  set from [get_cells -quiet u_control.$group*]
  if {$from eq ""} {
    continue
  }
  foreach side {max min} {
    set ends [find_timing_paths -from $from -path_delay $side -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
      set pin [get_full_name [$end pin]]
      if {![string match g_tile* $pin]} {
        continue
      }
      set start [get_full_name [[[$end path] start_path] pin]]
      set kind other
      if {[$end is_path_delay]} {
        set kind path_delay
      } elseif {[$end is_check] || [$end is_gated_clock]} {
        set kind check
      }
      set margin [$end margin]
      if {$side eq "min"} {
        set margin [expr {-$margin}]
      }
      set capture [expr {[$end data_required_time] - [$end target_clk_delay] + $margin}]
      puts $report "path $side $group $start $pin [ps [$end slack]] [ps $capture] $kind"
    }
  }
}

# Clock arrival at the registers of both levels, SRAMs apart
set clocked [dict create]
dict for {clock pins} [::clock_arrival::latencies fakeram_256x128] {
  dict for {pin corners} $pins {
    dict set clocked [get_full_name $pin] $clock [lindex [dict values $corners] 0]
  }
}
set levels [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set cell [[$pin instance] cell]
  if {[$cell name] eq "fakeram_256x128"} {
    continue
  }
  if {[::clock_arrival::active_edge [lindex [$pin vertices] 0]] eq ""} {
    continue
  }
  set name [get_full_name $pin]
  # Spare flops have their clock tied low until a fix uses them.
  if {[regexp {(^|/)spare_[^/]*/[^/]+$} $name]} {
    puts $report "spare $name"
    continue
  }
  set level top
  regexp {^(g_tile\[\d+\]\.u_tile)/} $name -> level
  dict lappend levels $level $name
}
foreach level [concat top $tiles] {
  set count 0
  set others 0
  set unclocked 0
  set total 0.0
  set earliest {- inf}
  set latest {- -inf}
  if {[dict exists $levels $level]} {
    foreach name [dict get $levels $level] {
      if {![dict exists $clocked $name]} {
        incr unclocked
      } elseif {![dict exists $clocked $name clk]} {
        incr others
      } else {
        set time [sta::time_sta_ui [dict get $clocked $name clk]]
        incr count
        set total [expr {$total + $time}]
        if {$time < [lindex $earliest 1]} {
          set earliest [list $name $time]
        }
        if {$time > [lindex $latest 1]} {
          set latest [list $name $time]
        }
      }
    }
  }
  if {$count} {
    puts $report [format "arrival %s %d %d %d %.1f %.1f %.1f %s %s" $level $count $others $unclocked \
      [lindex $earliest 1] [lindex $latest 1] [expr {$total / $count}] [lindex $earliest 0] [lindex $latest 0]]
  } else {
    puts $report "arrival $level 0 $others $unclocked - - - - -"
  }
}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] ne "fakeram_256x128"} {
    continue
  }
  set pin [get_pins [get_full_name $cell]/clk]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {[dict exists $arrival clk]} {
    puts $report "sram [get_full_name $pin] [ps [lindex [dict values [dict get $arrival clk]] 0]]"
  } else {
    puts $report "sram [get_full_name $pin] -"
  }
}

# Tile ports for the budget check
# The tile session lists the cells on every port's net and the registers its delays refer to,
# and each is timed here in every copy of the tile.
set stream [open $::env(FLAT_BOUNDARY)]
set listed [split [string trim [read $stream]] \n]
close $stream
foreach tile $tiles {
  foreach line $listed {
    if {$line eq ""} {
      continue
    }
    lassign $line kind role name
    set pin [sta::find_pin $tile/$name]
    if {$pin eq "NULL"} {
      puts $report "missing $tile/$name"
    } elseif {$kind eq "reference"} {
      puts $report "reference $tile $name [reference_arrival $pin $role]"
    } else {
      puts $report "boundary $tile $name [boundary_times $pin $role]"
    }
  }
}

puts $report end
close $report

# Worst paths for reading
sta::redirect_file_begin $out_dir/flat_${mode}_[string tolower $corner]_paths.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -from [get_cells u_control.hold_q*] -path_delay max -format full_clock_expanded -digits 1
report_checks -from [get_cells u_control.hold_q*] -path_delay min -format full_clock_expanded -digits 1
sta::redirect_file_end
