# Libraries and boundary timing shared by the flat sessions and the tile session

# Cell libraries of the corner
# OpenSTA passes no rising edge through a clock gate that scan_en holds open, because the
# condition on its falling arc also disables its default arc, and shift mode would then leave
# every gated register unclocked. We read a copy of each sequential library without that
# condition, as sign-off does.
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach vt {LVT RVT SLVT} {
  dict for {group release} $releases {
    set lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib*]
    if {$group eq "SEQ"} {
      set in [open $lib]
      set text [read $in]
      close $in
      set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
      if {[regsub -all $pattern $text {\1} text] == 0} {
        error "flat_timing: no clock gate arc to mend in $lib"
      }
      set lib $out_dir/[file tail $lib]
      set copy [open $lib w]
      puts -nonewline $copy $text
      close $copy
    }
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# Worst times and slacks at a cell pin on a tile port's net, in ps, "-" where untimed
# A load of an input port gives its latest and earliest arrival. The driver of an output port
# gives its required times instead, the earliest for setup and the latest for hold.
proc worst {pick values} {
  set values [lsearch -all -inline -not -glob $values *INF*]
  if {![llength $values]} {
    return -
  }
  return [format %.1f [tcl::mathfunc::$pick {*}$values]]
}

proc boundary_times {pin direction} {
  set late {}
  set early {}
  set setup {}
  set hold {}
  foreach edge {rise fall} {
    set max_arrival [get_property $pin arrival_max_$edge]
    set min_arrival [get_property $pin arrival_min_$edge]
    set max_slack [get_property $pin slack_max_$edge]
    set min_slack [get_property $pin slack_min_$edge]
    lappend setup $max_slack
    lappend hold $min_slack
    if {$direction eq "input"} {
      lappend late $max_arrival
      lappend early $min_arrival
    } elseif {![string match *INF* "$max_arrival $max_slack $min_arrival $min_slack"]} {
      lappend late [expr {$max_arrival + $max_slack}]
      lappend early [expr {$min_arrival - $min_slack}]
    }
  }
  if {$direction eq "input"} {
    return "[worst max $late] [worst min $early] [worst min $setup] [worst min $hold]"
  }
  return "[worst min $late] [worst max $early] [worst min $setup] [worst min $hold]"
}

# Clock arrival at a register's clock pin on the clock's rising edge, early and late, in ps
proc reference_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set found [::clock_arrival::edges $vertex rise $side]
    set time -
    dict for {key seconds} $found {
      if {[lindex $key 0] eq $clock} {
        set time [format %.1f [sta::time_sta_ui $seconds]]
      }
    }
    lappend times $time
  }
  return [join $times]
}
