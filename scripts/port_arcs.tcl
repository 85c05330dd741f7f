# Port arcs of a loaded block, timed with the SDC's derates and without

proc ps {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# Port arcs in the terms of write_timing_model: for an input, the clock latency and check
# margin at the worst register against the data delay from the port; for an output, the
# latest arrival from the launching edge at 0.
proc port_arcs {} {
  set arcs {}
  set clocks [get_clocks {clk pclk}]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk pclk}} {
      continue
    }
    set direction [get_property $port direction]
    foreach rf {rise fall} {
      if {$direction eq "input"} {
        foreach side {max min} {
          set check [dict get {max setup min hold} $side]
          foreach path_end [find_timing_paths -${rf}_from $port -path_delay $side \
                              -group_path_count 1 -endpoint_path_count 1] {
            if {[$path_end is_path_delay] || ![$path_end is_check]} {
              continue
            }
            set start [lindex [get_property $path_end points] 0]
            set delay [expr {[ps [$path_end data_arrival_time]] - [get_property $start arrival]}]
            set latency [ps [$path_end target_clk_delay]]
            set margin [ps [$path_end margin]]
            if {$check eq "setup"} {
              set value [expr {$delay - $latency + $margin}]
            } else {
              set value [expr {$latency - $delay + $margin}]
            }
            dict set arcs "$check $name [get_name [$path_end target_clk]] $rf" $value
          }
        }
      } else {
        foreach clock $clocks {
          foreach path_end [find_timing_paths -from $clock -${rf}_to $port -path_delay max \
                              -group_path_count 1 -endpoint_path_count 1] {
            dict set arcs "clock_to_output $name [get_name $clock] $rf" [ps [$path_end data_arrival_time]]
          }
        }
      }
    }
  }
  return $arcs
}

# One line an arc with its derated and its plain figure, "-" where only one side has the arc.
# The derates are removed on the way, so this comes last in a session.
proc write_port_arcs {path corner} {
  set derated [port_arcs]
  unset_timing_derate
  set plain [port_arcs]

  set report [open $path w]
  puts $report "corner $corner"
  dict for {key value} $derated {
    set nominal -
    if {[dict exists $plain $key]} {
      set nominal [format %.3f [dict get $plain $key]]
    }
    puts $report "arc $key [format %.3f $value] $nominal"
  }
  dict for {key value} $plain {
    if {![dict exists $derated $key]} {
      puts $report "arc $key - [format %.3f $value]"
    }
  }
  puts $report end
  close $report
}
