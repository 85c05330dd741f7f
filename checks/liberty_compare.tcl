# The engine's routed timing at its ports, one corner a session, for liberty_compare.py

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set root [file dirname [file dirname [file normalize [info script]]]]
set corner [setting LIBERTY_CORNER SS]
set platform $::env(FLOW_HOME)/platforms/asap7

# Libraries of the corner
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach vt {LVT RVT SLVT} {
  dict for {group release} $releases {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $::env(LIBERTY_TILE)

# Routed top
read_verilog $::env(LIBERTY_NETLIST)
link_design fre_top
read_spef $::env(LIBERTY_SPEF)

# The Liberty is written from the SDC in its default mode, func, with scan_en left free and
# without input drivers (abstract.tcl), so the routed timing takes exactly those constraints.
# Its output loads are timed wrongly until the SPEF is read once more.
set ::clock_tree_built 1
set ::timing_model 1
if {[info exists ::env(SIGNOFF_MODE)]} {
  unset ::env(SIGNOFF_MODE)
}
read_sdc $root/constraints/fre_top.sdc
read_spef $::env(LIBERTY_SPEF)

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

# The routed timing with the SDC's on-chip variation, and again without it, which is how
# write_timing_model times the block
set routed [port_arcs]
unset_timing_derate
set nominal [port_arcs]

set report [open $::env(LIBERTY_REPORT) w]
puts $report "corner $corner"
dict for {key value} $routed {
  set plain -
  if {[dict exists $nominal $key]} {
    set plain [format %.3f [dict get $nominal $key]]
  }
  puts $report "arc $key [format %.3f $value] $plain"
}
dict for {key value} $nominal {
  if {![dict exists $routed $key]} {
    puts $report "arc $key - [format %.3f $value]"
  }
}
puts $report end
close $report
