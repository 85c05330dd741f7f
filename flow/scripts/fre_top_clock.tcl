# fre_top clock structure: trunk from the southwest corner, tile branch and register branch
#
# clk enters at the southwest corner. A trunk of buffers carries it up the west end of the band
# and along the band's middle to the die centre. There it splits into the tile branch, a small
# H-tree of our own to the eight tile clock pins, and the register branch, whose tree the tree
# builder makes for the top's registers and clock gates. After the tree, the clock gates move
# up the register tree until their registers arrive with the others, the SRAMs are hung a level
# above their columns' select registers, and, since the tiles have their own insertion inside them, the
# earlier branch is delayed until the top's registers and the tiles' registers meet at the same
# mean arrival.

proc clock_point {x y} {
  global dbu
  return [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}

# A buffer at (x, y) um, driven by net, driving a new net named after the buffer. A net may not
# take the buffer's own name, which Verilog readers reject.
proc clock_buffer {name master x y input} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation {*}[clock_point $x $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

proc move_pins {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc pin_x {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  return [expr {double($x) / $dbu}]
}

# Trunk and tile branch, before the tree builder; returns the nets that it is to build.
proc build_top_clock {} {
  global block db dbu
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set centre_x [expr {double([$die xMax]) / $dbu / 2}]
  set centre_y [expr {double([$die yMax]) / $dbu / 2}]
  set trunk_master $::env(CLOCK_TRUNK_BUFFER)
  set port_net [$block findNet clk]

  # Sinks of the port net, by kind
  set tile_pins {}
  set other_sinks {}
  foreach iterm [$port_net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {$master eq "fre_tile"} {
      lappend tile_pins $iterm
    } elseif {$master eq "fakeram_256x128"} {
      $iterm disconnect
    } elseif {[$iterm isInputSignal]} {
      lappend other_sinks $iterm
    }
  }
  if {[llength $tile_pins] != 8} {
    error "fre_top_clock: [llength $tile_pins] tile clock pins on clk, expected 8"
  }

  # Trunk
  # Up the band's west end, then along its middle at about CLOCK_TRUNK_STEP um a buffer. The
  # last buffer stands at the centre and drives both branches.
  set band_bottom [expr {$::env(TOP_EDGE) + double([[$db findMaster fre_tile] getHeight]) / $dbu}]
  set points [list [list 5 [expr {$band_bottom + 2}]]]
  set steps [expr {int(ceil(($centre_x - 5) / $::env(CLOCK_TRUNK_STEP)))}]
  for {set step 1} {$step <= $steps} {incr step} {
    lappend points [list [expr {5 + ($centre_x - 5) * $step / $steps}] $centre_y]
  }
  set net $port_net
  set index 0
  foreach point $points {
    set net [clock_buffer clk_trunk_$index $trunk_master {*}$point $net]
    incr index
  }

  # Tile branch
  # ASAP7's M5 has about 19 ohm/um, so no branch wire is left longer than about 70 um. From
  # the centre, one buffer halfway to each half's middle, one in the middle, and one for each
  # column of tiles between its north and south tile, which drives both tiles' clock pins.
  set columns [lsort -real -unique [lmap iterm $tile_pins {pin_x $iterm}]]
  if {[llength $columns] != 4} {
    error "fre_top_clock: tile clock pins in [llength $columns] columns, expected 4"
  }
  foreach half {west east} pair [list [lrange $columns 0 1] [lrange $columns 2 3]] {
    set half_x [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}]
    set feed [clock_buffer clk_tiles_${half}_feed $trunk_master [expr {($half_x + $centre_x) / 2}] \
      $centre_y $net]
    set half_net [clock_buffer clk_tiles_$half $trunk_master $half_x $centre_y $feed]
    foreach column_x $pair {
      set column [lsearch -exact $columns $column_x]
      set column_net [clock_buffer clk_tiles_column_$column $trunk_master $column_x $centre_y $half_net]
      foreach iterm $tile_pins {
        if {[pin_x $iterm] == $column_x} {
          move_pins [list $iterm] $column_net
        }
      }
    }
  }

  # Clock gates
  # Global placement leaves a gate where its enable logic pulls it, up to 100 um from the
  # registers that it clocks, so each gate is moved to the centre of its registers.
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  }

  # Register branch
  # The SRAMs' clock pins stay open until the tree is built, then hang beside their select registers.
  set register_root [clock_buffer clk_registers $trunk_master $centre_x $centre_y $net]
  move_pins $other_sinks $register_root

  # The tree builder makes the register branch's tree, the trees behind its clock gates and
  # the pclk tree.
  set nets [list [$register_root getName] pclk]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
  return $nets
}

# Mean arrival of the top's registers and of the tiles' registers, in ps, at the first corner.
# A tile's registers are its clock pin's arrival plus its own insertion.
proc branch_arrivals {tile_insertion} {
  set macros [::clock_arrival::macros]
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies $macros] clk] {
    lappend times [sta::format_time [lindex [dict values $corners] 0] 4]
  }
  set registers [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set tiles {}
  foreach pin [get_pins -of_objects [get_nets {clk_tiles_column_*}] -filter "direction == input"] {
    set vertex [lindex [$pin vertices] 0]
    set corners [dict get [::clock_arrival::at_vertex $vertex rise] clk]
    lappend tiles [expr {[sta::format_time [lindex [dict values $corners] 0] 4] + $tile_insertion}]
  }
  return [list $registers [expr {[tcl::mathop::+ {*}$tiles] / [llength $tiles]}]]
}

# Delay the earlier branch by buffers at its root until the two means are within half a
# buffer's delay.
proc balance_branches {tile_insertion} {
  global block
  set added 0
  set first [llength [get_cells -quiet clk_delay_*]]
  while {$added < 40} {
    estimate_parasitics -placement
    lassign [branch_arrivals $tile_insertion] registers tiles
    puts [format "fre_top_clock: registers %.1f ps, tile registers %.1f ps, %d delay buffers" \
      $registers $tiles $added]
    set gap [expr {$tiles - $registers}]
    if {abs($gap) < $::env(CLOCK_BALANCE_PS)} {
      return
    }
    set roots [expr {$gap > 0 ? "clk_registers" : "clk_tiles_west_feed clk_tiles_east_feed"}]
    set drivers [lmap root $roots {$block findInst $root}]
    set input [[[lindex $drivers 0] findITerm A] getNet]
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
      }
    }
    set dbu [$block getDbUnitsPerMicron]
    set delay [clock_buffer clk_delay_[expr {$first + $added}] $::env(CLOCK_TRUNK_BUFFER) \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $input]
    set pins [lmap driver $drivers {$driver findITerm A}]
    # Gates above the register branch's root stay behind its delays (lift_gates_above_root).
    if {$gap > 0} {
      foreach name [dict keys $::gates_above_root] {
        set pin [above_root_pin $name]
        if {[$pin getNet] eq $input} {
          lappend pins $pin
        }
      }
    }
    move_pins $pins $delay
    incr added
  }
  error "fre_top_clock: branches not balanced after $added delay buffers"
}

# The routed tile's own insertion at the slow corner, midway between its earliest and latest
# register, from its timing model
proc tile_insertion {} {
  foreach lib $::env(MACRO_LIBS_SS) {
    if {[file tail $lib] ne "fre_tile_ss.lib"} {
      continue
    }
    set file [open $lib]
    set text [read $file]
    close $file
    set bounds {}
    foreach side {min max} {
      set pattern [string map [list SIDE $side] \
        {timing_type\s*:\s*SIDE_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}]
      if {![regexp $pattern $text -> value]} {
        error "fre_top_clock: no ${side}_clock_tree_path in $lib"
      }
      lappend bounds $value
    }
    set insertion [expr {([lindex $bounds 0] + [lindex $bounds 1]) / 2}]
    puts [format "fre_top_clock: tile insertion %.1f to %.1f ps from %s" {*}$bounds $lib]
    return $insertion
  }
  error "fre_top_clock: no fre_tile_ss.lib in MACRO_LIBS_SS"
}

# A clock pin on a tree net, through repeaters where the net's driver stands far away
# The tree builder's upper nets span up to 200 um across the band, and a gate lifted onto one
# read up to 240 ps of clock slew at its pin in the first routed top. So a pin that is more than
# CLOCK_TRUNK_STEP um from the net's driver gets a chain of buffers, one every CLOCK_TRUNK_STEP
# um on the straight line between them. A pin attached again loses its old chain first.
set ::clock_reach {}
set ::clock_reach_count 0
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc tree_net {iterm} {
  set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {[dict exists $::clock_reach $key]} {
    return [lindex [dict get $::clock_reach $key] 0]
  }
  return [$iterm getNet]
}
proc attach_clock_pin {iterm net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  $iterm disconnect
  if {[dict exists $::clock_reach $key]} {
    foreach inst [lindex [dict get $::clock_reach $key] 1] {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
    }
    dict unset ::clock_reach $key
  }
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq ""} {
    $iterm connect $net
    return
  }
  lassign [inst_centre $driver] x0 y0
  lassign [inst_centre [$iterm getInst]] x1 y1
  set distance [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
  set stages [expr {int(ceil($distance / $::env(CLOCK_TRUNK_STEP))) - 1}]
  set chain {}
  set feed $net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set f [expr {double($stage) / ($stages + 1)}]
    set name clk_reach_$::clock_reach_count
    incr ::clock_reach_count
    set feed [clock_buffer $name $::env(CLOCK_TRUNK_BUFFER) [expr {($x0 + ($x1 - $x0) * $f) / $dbu}] \
      [expr {($y0 + ($y1 - $y0) * $f) / $dbu}] $feed]
    lappend chain [$block findInst $name]
  }
  $iterm connect $feed
  if {[llength $chain] > 0} {
    dict set ::clock_reach $key [list $net $chain]
    puts [format "fre_top_clock: %s %.0f um from %s, %d repeaters" $key $distance [$driver getName] [llength $chain]]
  }
}

# Clock gates lifted up the register tree
# The tree builder does not balance the registers behind a clock gate against the others,
# and the gate with its own tree adds about 80 ps. While a gate's registers arrive more than
# CLOCK_GATE_LIFT_PS after the ungated registers, its clock input moves one buffer level up.
proc gated_registers {gate} {
  set registers {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } else {
        lappend registers "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $registers
}

proc lift_clock_gates {} {
  set block [ord::get_db_block]
  set gates {}

  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || [[$inst findITerm GCLK] getNet] eq "NULL"} {
      error "fre_top_clock: clock gate [$inst getName] is not connected"
    }
    lappend gates $inst
  }
  set previous {}
  set held {}
  for {set round 0} {$round <= 4} {incr round} {
    estimate_parasitics -placement

    # A lift takes time from the gate's enable. One that leaves the enable less than
    # CLOCK_GATE_ENABLE_PS of setup slack is undone, and the gate stays where it was. The
    # figure may be negative, since the timing repair after the tree recovers some of it.
    dict for {gate net} $previous {
      set slack [get_property [get_pins "[$gate getName]/ENA"] slack_max]
      if {$slack < $::env(CLOCK_GATE_ENABLE_PS)} {
        attach_clock_pin [$gate findITerm CLK] $net
        lappend held $gate
        puts [format "fre_top_clock: %s back on %s, enable slack %.1f ps" [$gate getName] [$net getName] $slack]
      }
    }
    set previous {}
    if {$round == 4} {
      break
    }
    if {[llength $held] > 0} {
      estimate_parasitics -placement
    }

    set arrivals {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
      dict set arrivals [string map {\\ {}} [get_full_name $pin]] \
        [sta::format_time [lindex [dict values $corners] 0] 4]
    }
    set gated {}
    foreach gate $gates {
      foreach pin [gated_registers $gate] {
        dict set gated [string map {\\ {}} $pin] [$gate getName]
      }
    }
    set base {}
    dict for {pin time} $arrivals {
      if {![dict exists $gated $pin]} {
        lappend base $time
      }
    }
    set base_mean [expr {[tcl::mathop::+ {*}$base] / [llength $base]}]
    foreach gate $gates {
      if {$gate in $held} {
        continue
      }
      set times {}
      foreach pin [gated_registers $gate] {
        set pin [string map {\\ {}} $pin]
        if {[dict exists $arrivals $pin]} {
          lappend times [dict get $arrivals $pin]
        }
      }
      if {[llength $times] == 0} {
        continue
      }
      set late [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $base_mean}]
      set input [tree_net [$gate findITerm CLK]]
      set driver ""
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      # A gate goes no higher than the register branch's root, whose input later takes the
      # branch balance's delay buffers; above it, a gate in the second top's trial fell 114 ps
      # ahead of the ungated registers.
      if {$late > $::env(CLOCK_GATE_LIFT_PS) && $driver ne "" && [$driver getName] ne "clk_registers" && \
          [string match BUF* [[$driver getMaster] getName]]} {
        set upper [[$driver findITerm A] getNet]
        attach_clock_pin [$gate findITerm CLK] $upper
        dict set previous $gate $input
        puts [format "fre_top_clock: %s %.1f ps late, clock from %s" [$gate getName] $late [$upper getName]]
      }
    }
    if {[dict size $previous] == 0} {
      break
    }
  }
}

# Gates above the register branch's root
# A gate that the lifts bring to the root can still end late once the SRAMs, the late leaves and
# the branch balance are in. In top-route-16, column 0's write gate, at the die's west end, 280 um
# from the root, ended 38 ps after the registers' mean at SS, the only group of registers more
# than 21 ps from it, and the write port's hold repair then gave each of its 128 inputs about four
# hold buffers in the north strip, which filled its rows there to 96% and left the top's global
# route with overflow. A gate on the root whose registers arrive more than CLOCK_GATE_ROOT_LATE_PS
# after the mean takes its clock from the root's input instead, ahead of the root buffer, and
# keeps that place behind the balance's delay buffers (balance_branches). The early-branch step
# that follows delays the gate's subtrees where that overshoots.
set ::gates_above_root {}
# The pin on the root's input net through which a gate above the root takes its clock
proc above_root_pin {name} {
  set key "$name/CLK"
  if {[dict exists $::clock_reach $key]} {
    return [[lindex [dict get $::clock_reach $key] 1 0] findITerm A]
  }
  return [[[ord::get_db_block] findInst $name] findITerm CLK]
}
proc lift_gates_above_root {limit} {
  set block [ord::get_db_block]
  set root [$block findInst clk_registers]
  set root_net [[$root findITerm Y] getNet]
  set above [[$root findITerm A] getNet]
  lassign [::clock_arrival::measure clk] name pins means
  set corner ""
  dict for {c m} $means {
    if {$corner eq "" || $m > [dict get $means $corner]} {
      set corner $c
    }
  }
  set mean [dict get $means $corner]
  set offsets {}
  dict for {pin corners} $pins {
    dict set offsets [string map {\\ {}} [get_full_name $pin]] [expr {([dict get $corners $corner] - $mean) * 1e12}]
  }
  set lifted 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [tree_net [$inst findITerm CLK]] ne $root_net} {
      continue
    }
    set times {}
    foreach pin [gated_registers $inst] {
      set pin [string map {\\ {}} $pin]
      if {[dict exists $offsets $pin]} {
        lappend times [dict get $offsets $pin]
      }
    }
    if {[llength $times] == 0} {
      continue
    }
    set late [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$late > $limit} {
      attach_clock_pin [$inst findITerm CLK] $above
      dict set ::gates_above_root [$inst getName] $late
      incr lifted
      puts [format "fre_top_clock: %s %.1f ps late at %s on the root, clock from %s above it" \
        [$inst getName] $late $corner [$above getName]]
    }
  }
  # As with the lifts, a gate whose enable is left with less than CLOCK_GATE_ENABLE_PS of setup
  # slack goes back.
  if {$lifted > 0} {
    estimate_parasitics -placement
    foreach name [dict keys $::gates_above_root] {
      set gate [$block findInst $name]
      set slack [get_property [get_pins "[$gate getName]/ENA"] slack_max]
      if {$slack < $::env(CLOCK_GATE_ENABLE_PS)} {
        attach_clock_pin [$gate findITerm CLK] $root_net
        dict unset ::gates_above_root $name
        incr lifted -1
        puts [format "fre_top_clock: %s back on the root, enable slack %.1f ps" $name $slack]
      } else {
        puts [format "fre_top_clock: %s above the root, enable slack %.1f ps" $name $slack]
      }
    }
  }
  puts "fre_top_clock: $lifted gates above the root"
}

# SRAMs ahead of the registers
# The write-data registers stand in the north strip, so the SRAMs' write data crosses a tile and
# has hold to spare, and their read data goes to the tiles. Each column's two SRAMs are clocked
# by a buffer between them, fed from the register branch's net whose arrival, with the repeaters
# that its distance needs, comes nearest to CLOCK_SRAM_LEAD_PS before the registers' mean. Fed
# from the leaf nearest to them, column 3's SRAMs came 200 ps after the registers, and fed from
# the branch's root, every SRAM came 300 ps before them: hold repair then added 2,600 and 2,000
# buffers, on the SRAMs' inputs and on the tiles' row data.
proc driver_arrival {inst} {
  set pin [get_pins "[$inst getName]/Y"]
  set corners [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]
  return [sta::format_time [lindex [dict values $corners] 0] 4]
}

proc hang_srams {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step $::env(CLOCK_TRUNK_STEP)
  set columns {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
      continue
    }
    if {![regexp {^(.*g_column\\\[([0-9]+)\\\])\.} [$inst getName] -> column index]} {
      error "fre_top_clock: no column in [$inst getName]"
    }
    dict lappend columns $index [$inst findITerm clk]
  }

  # Register branch nets with their drivers' arrival
  estimate_parasitics -placement
  set registers [lindex [branch_arrivals 0] 0]
  set target [expr {$registers - $::env(CLOCK_SRAM_LEAD_PS)}]
  set candidates {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {$name ne "clk_registers_net" && ![string match clknet_*_clk_registers_net* $name]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        lappend candidates [list $net $driver [driver_arrival $driver] {*}[inst_centre $driver]]
      }
    }
  }

  # A repeater and the SRAM buffer are counted at 30 ps each at first. The choice is made
  # twice, the second time with each column's own error of that estimate.
  set corrections {}
  dict for {index pins} $columns {
    dict set corrections $index 0
  }
  for {set pass 1} {$pass <= 2} {incr pass} {
    set predicted {}
    dict for {index pins} $columns {
      set xs {}
      set ys {}
      foreach pin $pins {
        lassign [$pin getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      set best ""
      set best_error 1e30
      foreach candidate $candidates {
        lassign $candidate net driver arrival dx dy
        set distance [expr {double(abs($dx - $x) + abs($dy - $y)) / $dbu}]
        set repeaters [expr {max(0, int(ceil($distance / $step)) - 1)}]
        set estimate [expr {$arrival + 30 * ($repeaters + 1) + [dict get $corrections $index]}]
        if {abs($estimate - $target) < $best_error} {
          set best_error [expr {abs($estimate - $target)}]
          set best $net
          dict set predicted $index [expr {$estimate - [dict get $corrections $index]}]
        }
      }
      set buffer [$block findInst clk_sram_$index]
      if {$buffer eq "NULL"} {
        set net [clock_buffer clk_sram_$index $::env(CLOCK_SRAM_BUFFER) [expr {double($x) / $dbu}] \
          [expr {double($y) / $dbu}] $best]
        foreach pin $pins {
          $pin connect $net
        }
        set buffer [$block findInst clk_sram_$index]
      }
      attach_clock_pin [$buffer findITerm A] $best
    }

    estimate_parasitics -placement
    sta::worst_slack_cmd max
    dict for {index pins} $columns {
      set arrival [driver_arrival [$block findInst clk_sram_$index]]
      dict set corrections $index [expr {$arrival - [dict get $predicted $index]}]
      puts [format "fre_top_clock: pass %d, column %d SRAM buffer at %.1f ps, target %.1f ps" \
        $pass $index $arrival $target]
    }
  }

  # The SRAM buffers load the tree nets, and the repeaters of the first lifts add their own
  # delay: in the second top's tree, column 3's registers still came 53 ps after the ungated
  # ones once the SRAMs hung beside their gate. So the gates are judged and lifted once more.
  lift_clock_gates
}

# Late leaves of the register branch
# The tree builder clusters the register branch's leaves by place and balances them as it
# builds, but the repeater that the clock net repair then adds on a long net comes on top. In
# top-route-5 the status counters at the band's west end hung, eight leaves of them, on one such
# repeater at the end of 90 to 130 um of wire, and their registers came 64 to 75 ps after the
# mean: flat clock skew 109.5 ps against 100. So the leaves whose registers arrive more than
# CLOCK_LEAF_LATE_PS after the registers' mean are grouped by the net that feeds them and by
# place (no group wider than CLOCK_TRUNK_STEP um), and each group gets a buffer of its own at
# its centre, fed from the register branch's net whose arrival, with the repeaters that its
# distance needs, brings the group's registers nearest to the mean. As for the SRAMs, a
# repeater and the buffer count 30 ps each at first, and the choice is made again with each
# group's own error of that estimate.
proc pin_arrival {inst pin} {
  set found [get_pins "[$inst getName]/$pin"]
  set corners [dict get [::clock_arrival::at_vertex [lindex [$found vertices] 0] rise] clk]
  return [sta::format_time [lindex [dict values $corners] 0] 4]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Register branch nets, above its leaves, with their drivers' arrival and place
proc branch_candidates {} {
  set block [ord::get_db_block]
  set candidates {}
  set queue [list [[[$block findInst clk_registers] findITerm Y] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [net_driver $net]
    set name [$driver getName]
    if {[string match clkbuf_leaf_* $name] || [string match clk_sram_* $name] || \
        [string match clk_reach_* $name] || [string match clk_late_* $name]} {
      continue
    }
    lappend candidates [list $net $driver [driver_arrival $driver] {*}[inst_centre $driver]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $candidates
}

proc hang_late_leaves {{first 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step $::env(CLOCK_TRUNK_STEP)
  estimate_parasitics -placement

  # Registers' arrivals by leaf
  set times {}
  set by_leaf {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set time [sta::format_time [lindex [dict values $corners] 0] 4]
    lappend times $time
    set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
    if {$driver ne "" && [string match clkbuf_leaf_*_clk_registers_net* [$driver getName]]} {
      dict lappend by_leaf [$driver getName] $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

  # Late leaves, by feeding net, then by place
  set late {}
  dict for {name leaf_times} $by_leaf {
    set offset [expr {[tcl::mathop::+ {*}$leaf_times] / [llength $leaf_times] - $mean}]
    if {$offset > $::env(CLOCK_LEAF_LATE_PS)} {
      set inst [$block findInst $name]
      set feed [[[$inst findITerm A] getNet] getName]
      lassign [inst_centre $inst] x y
      dict lappend late $feed [list $inst $offset [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      puts [format "fre_top_clock: %s %.1f ps late, fed by %s" $name $offset $feed]
    }
  }
  set groups {}
  dict for {feed leaves} $late {
    set group {}
    foreach leaf [lsort -real -index 2 $leaves] {
      if {[llength $group] > 0 && [lindex $leaf 2] - [lindex $group 0 2] > $step} {
        lappend groups $group
        set group {}
      }
      lappend group $leaf
    }
    lappend groups $group
  }

  # A buffer for each group at its leaves' centre; the target is the arrival at the leaves'
  # inputs less their registers' lateness
  set index $first
  set plan {}
  foreach group $groups {
    set xs [lmap leaf $group {lindex $leaf 2}]
    set ys [lmap leaf $group {lindex $leaf 3}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set inputs [lmap leaf $group {pin_arrival [lindex $leaf 0] A}]
    set offsets [lmap leaf $group {lindex $leaf 1}]
    set target [expr {([tcl::mathop::+ {*}$inputs] - [tcl::mathop::+ {*}$offsets]) / [llength $group]}]
    set feed [[[[lindex $group 0 0] findITerm A] getNet] getName]
    set net [clock_buffer clk_late_$index $::env(CLOCK_TRUNK_BUFFER) $x $y [$block findNet $feed]]
    foreach leaf $group {
      move_pins [list [[lindex $leaf 0] findITerm A]] $net
    }
    dict set plan $index [list $x $y $target 0]
    puts [format "fre_top_clock: clk_late_%d at (%.0f, %.0f) um for %d leaves, leaf inputs %.1f ps, target %.1f ps" \
      $index $x $y [llength $group] [expr {[tcl::mathop::+ {*}$inputs] / [llength $group]}] $target]
    incr index
  }
  if {$index == $first} {
    return
  }
  set best_feeds {}
  for {set pass 1} {$pass <= 2} {incr pass} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set candidates [branch_candidates]
    dict for {index entry} $plan {
      lassign $entry x y target correction
      set best ""
      set best_error 1e30
      foreach candidate $candidates {
        lassign $candidate net driver arrival dx dy
        set distance [expr {abs(double($dx) / $dbu - $x) + abs(double($dy) / $dbu - $y)}]
        set repeaters [expr {max(0, int(ceil($distance / $step)) - 1)}]
        set estimate [expr {$arrival + 30 * ($repeaters + 1) + $correction}]
        if {abs($estimate - $target) < $best_error} {
          set best_error [expr {abs($estimate - $target)}]
          set best $net
          set predicted [expr {$estimate - $correction}]
        }
      }
      attach_clock_pin [[$block findInst clk_late_$index] findITerm A] $best
      dict set plan $index [list $x $y $target $correction $predicted [$best getName]]
    }
    if {$pass == 1} {
      # A feed left without loads loses its repeater
      dict for {feed leaves} $late {
        set net [$block findNet $feed]
        set loads 0
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        if {$loads == 0} {
          set driver [net_driver $net]
          puts "fre_top_clock: [$driver getName] drives nothing now and goes"
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $net
        }
      }
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    dict for {index entry} $plan {
      lassign $entry x y target correction predicted feed
      set buffer [$block findInst clk_late_$index]
      set inputs {}
      set output [[$buffer findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs [pin_arrival [$iterm getInst] A]
        }
      }
      set arrival [expr {[tcl::mathop::+ {*}$inputs] / [llength $inputs]}]
      dict set plan $index [list $x $y $target [expr {$arrival - $predicted}]]
      puts [format "fre_top_clock: pass %d, clk_late_%d fed by %s, leaf inputs at %.1f ps, target %.1f ps" \
        $pass $index $feed $arrival $target]
      if {![dict exists $best_feeds $index] || abs($arrival - $target) < [lindex [dict get $best_feeds $index] 1]} {
        dict set best_feeds $index [list $feed [expr {abs($arrival - $target)}]]
      }
    }
  }

  # The second pass may choose worse than the first: on the tree of top-route-10, a second
  # late step took clk_late_6 from 7.0 to 33.0 ps off its target. Each buffer keeps the feed
  # that measured nearest.
  dict for {index entry} $plan {
    lassign [dict get $best_feeds $index] feed error
    set buffer [$block findInst clk_late_$index]
    set input [$buffer findITerm A]
    if {[[tree_net $input] getName] ne $feed} {
      attach_clock_pin $input [$block findNet $feed]
      puts [format "fre_top_clock: clk_late_%d back on %s, %.1f ps from its target" $index $feed $error]
    }
  }
}

# Leaves far from their registers
# The tree builder stands a leaf at its branch point, and the legalizer moves it to the nearest
# free site, which may lie across an SRAM from its registers. In top-route-6 the leaves of both
# status snapshot gates stood in the 10 um channel between column 0's SRAMs (x = 31.9 um) while
# their registers lay west of bank A, 26 to 47 um away, and the registers' clock pins read up to
# 63.9 ps of slew at TT against 60 ps. So a leaf, a buffer that drives only registers' clock
# pins, that stands more than CLOCK_LEAF_REACH um from the centre of its registers moves to that
# centre, and the legalizer places it there or nearby. Its input wire grows by as much as its
# output wire shrinks, but that wire has one load, not a leaf's twenty.
proc pull_far_leaves {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set xs {}
    set ys {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]] || [$master isBlock]} {
        set leaf 0
        break
      }
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    if {!$leaf || [llength $xs] == 0} {
      continue
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [inst_centre $inst] x0 y0
    set distance [expr {double(abs($x - $x0) + abs($y - $y0)) / $dbu}]
    if {$distance > $::env(CLOCK_LEAF_REACH)} {
      set box [$inst getBBox]
      $inst setLocation [expr {round($x - ([$box xMax] - [$box xMin]) / 2)}] \
        [expr {round($y - ([$box yMax] - [$box yMin]) / 2)}]
      puts [format "fre_top_clock: %s %.1f um from its %d registers' centre, moved there" \
        [$inst getName] $distance [llength $xs]]
      incr moved
    }
  }
  puts "fre_top_clock: $moved leaves moved to their registers"
}
