# Constraints, macros and supplies of a placed database, for CI

source [file dirname [info script]]/load.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# SDC names that match nothing
# Each object query of the SDC is repeated pattern by pattern while it is read, so a
# pattern that finds nothing stops the check instead of leaving a warning in the log.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::ci_$command
  proc $command {args} [string map [list COMMAND $command] {
    set flags {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-of_objects -filter}} {
        return [::ci_COMMAND {*}$args]
      } elseif {[string match -* $word]} {
        lappend flags $word
      } else {
        lappend patterns {*}$word
      }
    }
    foreach pattern $patterns {
      if {![llength [::ci_COMMAND {*}$flags $pattern]]} {
        lappend ::failures "sdc: COMMAND $pattern matches nothing"
      }
    }
    return [::ci_COMMAND {*}$args]
  }]
}
read_timing_setup
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename ::ci_$command $command
}

# Unclocked registers, loops, unconstrained endpoints
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} {
  lappend failures "timing: $setup_report"
}

# An asynchronous input reaches its synchronizer through no clocked path, so check_setup
# lists that endpoint although a set_max_delay bounds it. Only endpoints without a bound fail.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set endpoint_report [sta::redirect_string_end]
set unbounded {}
foreach line [split $endpoint_report "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set bounded 0
  foreach path_end [find_timing_paths -to [get_pins $name] -path_delay max -unconstrained] {
    if {[$path_end is_path_delay]} {
      set bounded 1
    }
  }
  if {!$bounded} {
    lappend unbounded $name
  }
}
if {[llength $unbounded]} {
  lappend failures "timing: [llength $unbounded] unconstrained endpoints: [lrange $unbounded 0 9]"
}

# Macros inside the core, on the grid, apart, upright or mirrored only
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro: $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro: $name is turned [$inst getOrient]"
  }
  lassign [$inst getLocation] x y
  if {$x % 2 || $y % 2} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set one [[lindex $macros $i] getBBox]
    set other [[lindex $macros $j] getBBox]
    if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] && [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
      lappend failures "macro: [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# Supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
# Cells are not yet on their rows after global placement, so the grid is checked without them.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply: $net grid: $message"
  }
}

puts "ci_checks: [llength $macros] macros, $open_supplies unconnected supply pins"
if {[llength $failures]} {
  foreach failure $failures {
    puts "ci_checks: FAIL $failure"
  }
  exit 1
}
puts "ci_checks: PASS"
