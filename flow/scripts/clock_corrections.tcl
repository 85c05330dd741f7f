# Early subtrees of the register tree, delayed by buffers ahead of their top buffer
# The tree stage runs this on placement estimates, the ECO on the extracted wires.

proc clock_parent {inst} {
  # The buffer or clock gate that drives the clock input of inst, or ""
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    set input [$inst findITerm A]
  } elseif {[string match ICG* $master]} {
    set input [$inst findITerm CLK]
  } else {
    return ""
  }
  set net [$input getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set kind [[$driver getMaster] getName]
      if {[string match BUF* $kind] || [string match ICG* $kind]} {
        return $driver
      }
    }
  }
  return ""
}
# Whether any output pin of inst drives a net with a load
proc drives_anything {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      return 1
    }
  }
  return 0
}
# The sinks below a buffer or gate: {measured other}
proc clock_sinks {inst measured} {
  set found 0
  set other {}
  set output [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
  if {$output eq "NULL"} {
    return [list 0 {}]
  }
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set kind [[$load getMaster] getName]
    set name "[$load getName]/[[$iterm getMTerm] getName]"
    if {([string match BUF* $kind] && [[$iterm getMTerm] getName] eq "A") || \
        ([string match ICG* $kind] && [[$iterm getMTerm] getName] eq "CLK")} {
      lassign [clock_sinks $load $measured] below below_other
      incr found $below
      lappend other {*}$below_other
    } elseif {[dict exists $measured $name]} {
      incr found
    } elseif {![drives_anything $load]} {
      # a dummy load of the tree builder (clkload*), whose output is open
    } else {
      lappend other $name
    }
  }
  return [list $found $other]
}
proc pin_late_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  # seconds
  return [sta::time_ui_sta [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]]
}
proc delay_early_branches {limit master most prefix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign [::clock_arrival::measure clk] name pins means
  set corner ""
  dict for {c m} $means {
    if {$corner eq "" || $m > [dict get $means $corner]} {
      set corner $c
    }
  }
  set mean [dict get $means $corner]
  # Each register's offset, and the offsets below each buffer or gate above it
  set measured {}
  set below {}
  dict for {pin corners} $pins {
    set offset [expr {([dict get $corners $corner] - $mean) * 1e12}]
    set iterm [sta::sta_to_db_pin $pin]
    dict set measured "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $offset
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || !([string match BUF* [[$driver getMaster] getName]] || \
                           [string match ICG* [[$driver getMaster] getName]])} {
      continue
    }
    while {$driver ne ""} {
      dict lappend below [$driver getName] $offset
      set driver [clock_parent $driver]
    }
  }
  # Top buffers of the early subtrees, from the root of the tree down: a buffer whose registers
  # all arrive early is a root unless a buffer above it already is one. A clock gate is never
  # a root, and a buffer that also clocks something else is none either; the buffers below
  # either stay candidates, so an early subtree under a gate or beside an SRAM is still found.
  set candidates {}
  foreach name [lsort [dict keys $below]] {
    set inst [$block findInst $name]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set offsets [dict get $below $name]
    if {[tcl::mathfunc::max {*}$offsets] >= -$limit} {
      continue
    }
    set depth 0
    for {set parent [clock_parent $inst]} {$parent ne ""} {set parent [clock_parent $parent]} {
      incr depth
    }
    lappend candidates [list $depth $name $inst]
  }
  set roots {}
  set root_names {}
  foreach candidate [lsort -integer -index 0 [lsort -index 1 $candidates]] {
    lassign $candidate depth name inst
    set covered 0
    for {set parent [clock_parent $inst]} {$parent ne ""} {set parent [clock_parent $parent]} {
      if {[dict exists $root_names [$parent getName]]} {
        set covered 1
        break
      }
    }
    if {$covered} {
      continue
    }
    lassign [clock_sinks $inst $measured] count other
    if {[llength $other] > 0} {
      puts "clock: early subtree of $name left as it is, it also clocks [lrange $other 0 3]"
      continue
    }
    lappend roots $inst
    dict set root_names $name 1
  }
  set index 0
  foreach root $roots {
    set offsets [dict get $below [$root getName]]
    set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    set input [$root findITerm A]
    set feed [$input getNet]
    set location [$root getLocation]
    set chain {}
    set count 1
    for {set k 0} {$k < $count} {incr k} {
      set buffer [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${index}_$k]
      $buffer setLocation {*}$location
      $buffer setPlacementStatus PLACED
      set net [$input getNet]
      $input disconnect
      [$buffer findITerm A] connect $net
      set output [odb::dbNet_create $block ${prefix}_${index}_${k}_net]
      $output setSigType CLOCK
      [$buffer findITerm Y] connect $output
      $input connect $output
      lappend chain $buffer
      set shift [expr {([pin_late_arrival $input] - [pin_late_arrival [[lindex $chain 0] findITerm A]]) * 1e12}]
      if {$k == 0} {
        set count [expr {max(1, min($most, round(-$offset / $shift)))}]
      }
    }
    puts [format "clock: early subtree of %s (%d registers, %+.1f to %+.1f ps, mean %+.1f ps at %s): %d x %s ahead of it, %.1f ps" \
            [$root getName] [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
            $offset $corner $count $master $shift]
    incr index
  }
  puts "clock: $index early subtrees delayed"
}
