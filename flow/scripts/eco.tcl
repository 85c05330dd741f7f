# ECO on the routed database: electrical, hold and setup repair, then a new detailed route
#
# The routed nets are extracted and timed at both corners. Slow clock leaves get a larger
# buffer, repair_design mends slew and capacitance, and repair_timing mends hold and then setup,
# on the extracted parasitics. Cells that were there before stay where they are; new and
# resized cells are legalized, the global router updates the changed nets' guides, and the
# detailed router routes the level again. The stage ends with the fillers (6_1_fill.odb).

source [file dirname [info script]]/load.tcl
read_db $build/5_2_route.odb
set ::clock_tree_built 1
read_timing_setup
source [file dirname [info script]]/tile_bounds.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
file mkdir $build/reports

proc eco_report {label} {
  puts "eco: $label"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_check_types -max_slew -max_capacitance -violators -format end
}

# Parasitics of the routed nets, for both corners
proc extract {name} {
  global build platform corners
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$name.spef
  foreach corner $corners {
    read_spef -corner $corner $build/$name.spef
  }
}
extract 5_3_eco_in
eco_report "routed database"

# Cells before the repair: name, master and location
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The global router counts no capacity on the top routing layer over a block whose
# obstructions reach the layer below: with M7 on top, its M7 resources were 1.12 M and every wire
# across a north tile overflowed on M3 and M5 over the tile. With an empty ceiling layer above
# the range they are 1.59 M and the wires cross on M7. The detailed router keeps to M7.
if {[info exists ::env(GRT_CEILING_LAYER)]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(GRT_CEILING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(GRT_CEILING_LAYER)
  set_global_routing_layer_adjustment $::env(GRT_CEILING_LAYER) 1.0
}
global_route -start_incremental

# Clock leaves
# A register's clock pin may take at most 60 ps of slew at the typical corner, about 73 ps at
# the slow one. The buffer that drives a pin over ECO_CLOCK_SLEW_PS at the slow corner goes one
# size up in ECO_CLOCK_BUFFERS (smallest first), so that only the slow leaves change.
proc upsize_clock_leaves {limit} {
  set sizes $::env(ECO_CLOCK_BUFFERS)
  set drivers {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max_rise]
    if {$slew <= $limit} {
      continue
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] $slew
    }
  }
  set upsized 0
  dict for {name slew} $drivers {
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    set index [lsearch -exact $sizes $master]
    if {$index < 0 || $index == [llength $sizes] - 1} {
      puts [format "eco: clock driver %s (%s) left as it is, %.1f ps at a pin" $name $master $slew]
      continue
    }
    replace_cell $inst [lindex $sizes [expr {$index + 1}]]
    puts [format "eco: clock driver %s from %s to %s, %.1f ps at a pin" $name $master [lindex $sizes [expr {$index + 1}]] $slew]
    incr upsized
  }
  puts "eco: $upsized clock drivers upsized"
}
if {[info exists ::env(ECO_CLOCK_SLEW_PS)]} {
  upsize_clock_leaves $::env(ECO_CLOCK_SLEW_PS)
}

# Spread leaves
# A leaf whose registers lie in places far apart drives them all over one wire: in trial
# top-fix-8, once its branch was no longer early and the port registers stayed on it,
# clkbuf_leaf_1 (a BUFx12f at x = 137 um) clocked registers from x = 80 to 210 um, and column
# 0's select registers at its west end read 62.8 ps of slew at TT against 60 ps. So a leaf with a
# register clock pin over ECO_LEAF_SPLIT_SLEW_PS at the slow corner, after the upsizing above,
# has its registers grouped by place along the band (a new group where they lie more than
# ECO_LEAF_SPLIT_GAP um apart): the group nearest the leaf stays on it, and each other group
# gets a buffer of the leaf's own cell at its centre, fed from the leaf's input net.
proc register_clock_load {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[[$iterm getMTerm] getName] ne "CLK" || [string match BUF* $master] || [string match ICG* $master] || \
      [[$inst getMaster] isBlock]} {
    return 0
  }
  return 1
}
proc split_spread_leaves {limit gap} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set registers {}
    set leaf 1
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[register_clock_load $iterm]} {
        lappend registers $iterm
      } elseif {![string match clkload* [[$iterm getInst] getName]]} {
        set leaf 0
        break
      }
    }
    if {!$leaf || [llength $registers] < 2} {
      continue
    }
    set worst 0
    foreach iterm $registers {
      set pin [get_pins "[[$iterm getInst] getName]/CLK"]
      set worst [expr {max($worst, [sta::time_sta_ui [sta::time_ui_sta [get_property $pin slew_max_rise]]])}]
    }
    if {$worst > $limit} {
      lappend leaves [list $inst $registers $worst]
    }
  }
  set index 0
  foreach entry $leaves {
    lassign $entry inst registers worst
    # Registers by x, grouped where they lie more than gap apart
    set placed {}
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      lappend placed [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    set groups {}
    set group {}
    foreach item [lsort -real -index 1 $placed] {
      if {[llength $group] > 0 && [lindex $item 1] - [lindex $group end 1] > $gap} {
        lappend groups $group
        set group {}
      }
      lappend group $item
    }
    lappend groups $group
    if {[llength $groups] == 1} {
      puts [format "eco: leaf %s, %.1f ps at a pin, has its registers in one place and stays as it is" [$inst getName] $worst]
      continue
    }
    lassign [$inst getLocation] lx ly
    set lx [expr {double($lx) / $dbu}]
    set ly [expr {double($ly) / $dbu}]
    set centres {}
    set nearest 0
    set nearest_distance 1e30
    set g 0
    foreach group $groups {
      set cx [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
      lappend centres [list $cx $cy]
      set distance [expr {abs($cx - $lx) + abs($cy - $ly)}]
      if {$distance < $nearest_distance} {
        set nearest $g
        set nearest_distance $distance
      }
      incr g
    }
    set feed [[$inst findITerm A] getNet]
    set master [$inst getMaster]
    set g 0
    foreach group $groups centre $centres {
      if {$g != $nearest} {
        lassign $centre cx cy
        set buffer [odb::dbInst_create $block $master clk_split_$index]
        $buffer setLocation [expr {int($cx * $dbu)}] [expr {int($cy * $dbu)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $feed
        set output [odb::dbNet_create $block clk_split_${index}_net]
        $output setSigType CLOCK
        [$buffer findITerm Y] connect $output
        foreach item $group {
          set iterm [lindex $item 0]
          $iterm disconnect
          $iterm connect $output
        }
        puts [format "eco: leaf %s (%.1f ps at a pin): %d registers at x = %.1f to %.1f um to clk_split_%d (%s) at (%.1f, %.1f) um" \
                [$inst getName] $worst [llength $group] [lindex $group 0 1] [lindex $group end 1] $index [$master getName] $cx $cy]
        incr index
      }
      incr g
    }
  }
  puts "eco: $index leaf buffers added for spread registers"
}
if {[info exists ::env(ECO_LEAF_SPLIT_SLEW_PS)]} {
  split_spread_leaves $::env(ECO_LEAF_SPLIT_SLEW_PS) $::env(ECO_LEAF_SPLIT_GAP)
}

# Early branches
# Flat timing holds the clock's skew through both levels to 100 ps at SS: the tiles' latest
# registers arrive about 55 ps after the top's mean, so no top register may come much more than
# 45 ps before it. The tree stage hangs a late group of leaves on a buffer of its own, fed from
# the branch net that its estimate (30 ps a repeater) ranks nearest; on the routed wires in
# top-route-9 two such groups came early: clk_late_0's leaf, column 1's bank select registers,
# 49 to 62 ps before the mean, and clk_late_2's fifteen leaves 29 to 37 ps before it (flat skew
# 116.8 ps). So the largest subtree of the register tree whose registers all arrive more than
# ECO_EARLY_BRANCH_PS before the mean at the slow corner, and which clocks nothing else (no SRAM,
# tile or output), gets a chain of ECO_EARLY_BRANCH_BUFFER cells ahead of its top buffer, beside
# it: the first one's delay is measured, and the chain takes as many (at most
# ECO_EARLY_BRANCH_MAX) as bring the subtree's mean nearest to the mean of all.
source [file dirname [info script]]/clock_corrections.tcl
if {[info exists ::env(ECO_EARLY_BRANCH_PS)]} {
  delay_early_branches $::env(ECO_EARLY_BRANCH_PS) $::env(ECO_EARLY_BRANCH_BUFFER) $::env(ECO_EARLY_BRANCH_MAX) clk_early
}

# Late port registers
# Sign-off holds each register that times against a port within 5% of the period of the mean
# clock arrival (port skew). In top-route-5 the register tree's west leaves, behind 90 to 130 um
# of clock wire from one buffer, came 74 ps after the mean, and u_clk_reset_sync.q, a port
# register, hung on one of them (74.0 ps against 58.8 ps at SS); in top-route-4 its leaf stood
# beside it. A port register more than ECO_PORT_SKEW_PS from the mean at the slow corner moves
# to the nearest leaf of the same clock branch (the same gate or port above it through buffers)
# whose registers lie within ECO_PORT_SKEW_WINDOW_PS of the mean. The hold repair below then sees
# its new clock, and the new route takes its new wire.
proc clock_source {net} {
  # The first pin above the net that is not a buffer's output: the clock port or a gate.
  while 1 {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      return [get_full_name $net]
    }
    set cell [get_cells -of_objects [lindex $drivers 0]]
    if {![regexp {^BUF} [get_property $cell ref_name]]} {
      return [get_full_name [lindex $drivers 0]]
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
}
# Registers that time against a data port in functional mode: the clocks, the resets (bounded
# by set_max_delay alone) and the scan ports (held or unused in that mode) are left out.
proc port_registers {} {
  set skip {clk pclk rst_n presetn scan_en}
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $skip && ![string match scan_in* $name]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set found {}
  foreach cell [get_fanout -from $inputs -endpoints_only -only_cells -flat] {
    dict set found [get_full_name $cell] 1
  }
  foreach cell [get_fanin -to $outputs -startpoints_only -only_cells -flat] {
    dict set found [get_full_name $cell] 1
  }
  puts "eco: [dict size $found] port registers"
  return $found
}
proc rehang_late_port_registers {limit window} {
  set block [ord::get_db_block]
  lassign [::clock_arrival::measure clk] name pins means
  set corner ""
  dict for {c m} $means {
    if {$corner eq "" || $m > [dict get $means $corner]} {
      set corner $c
    }
  }
  set mean [dict get $means $corner]
  # Each leaf net: its registers' arrivals and its driver's place
  set leaves {}
  set register_net {}
  dict for {pin corners} $pins {
    set pin_name [sta::get_full_name $pin]
    set net [get_nets -of_objects [get_pins $pin_name]]
    set net_name [get_full_name $net]
    dict lappend leaves $net_name [expr {[dict get $corners $corner] - $mean}]
    dict set register_net [get_full_name [get_cells -of_objects [get_pins $pin_name]]] [list $net_name $pin_name [dict get $corners $corner]]
  }
  set timely {}
  dict for {net_name offsets} $leaves {
    set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    set max_off [tcl::mathfunc::max {*}[lmap o $offsets {expr {abs($o)}}]]
    if {$max_off * 1e12 > $window} {
      continue
    }
    set drivers [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == output"]
    if {[llength $drivers] != 1} {
      continue
    }
    set driver [sta::sta_to_db_inst [get_cells -of_objects [lindex $drivers 0]]]
    dict set timely $net_name [list [clock_source [get_nets $net_name]] [$driver getLocation]]
  }
  set moved 0
  dict for {register _} [port_registers] {
    if {![dict exists $register_net $register]} {
      continue
    }
    lassign [dict get $register_net $register] net_name pin_name arrival
    set offset [expr {($arrival - $mean) * 1e12}]
    if {abs($offset) <= $limit} {
      continue
    }
    set source [clock_source [get_nets $net_name]]
    set inst [sta::sta_to_db_inst [get_cells $register]]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    dict for {candidate info} $timely {
      lassign $info candidate_source location
      if {$candidate eq $net_name || $candidate_source ne $source} {
        continue
      }
      set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts [format "eco: port register %s %+.1f ps from the mean, no timely leaf of %s" $register $offset $source]
      continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    $iterm disconnect
    $iterm connect [sta::sta_to_db_net [get_nets $best]]
    puts [format "eco: port register %s %+.1f ps from the mean at %s, moved from %s to %s, %.1f um away" \
            $register $offset $corner $net_name $best [expr {$best_distance / 1000.0}]]
    incr moved
  }
  puts "eco: $moved port registers moved to a timely leaf"
}
if {[info exists ::env(ECO_PORT_SKEW_PS)]} {
  rehang_late_port_registers $::env(ECO_PORT_SKEW_PS) $::env(ECO_PORT_SKEW_WINDOW_PS)
}

# Slow drivers
# A buffer in the north strip drives up to 110 um of wire across a tile to the band, where no
# repeater can stand: the repair below put its repeaters back into the strip, and 592 load pins
# stayed over the slew limit in the second top's first ECO. So a driver whose load pin reads
# more than ECO_SLEW_PS, on the extracted wires, first grows two sizes at a time in its own
# family and threshold voltage. In top-route-3 only buffers grew, and 26 pins stayed over the
# limit at SS after the ECO: write-data registers (SDFHx1) whose output crosses a north tile,
# and inverters that drive row_mask or an SRAM's write data 80 to 180 um. repair_design buffers
# such a net on wire-load estimates (the routed wires are read from SPEF, EST-0027), so its new
# buffers were judged on no wire and the rerouted nets stayed slow; a larger driver keeps the net
# and its route. Cells that the flow keeps from use (FLOW_DONT_USE) are not taken.
proc drive_ladder {family vt} {
  set sizes {}
  foreach cell [get_lib_cells */${family}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {![regexp "^${family}x(\\d+)(f?)_ASAP7_75t_$vt\$" $name -> size f]} {
      continue
    }
    set barred 0
    foreach pattern $::env(FLOW_DONT_USE) {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred} {
      lappend sizes [list $size $name]
    }
  }
  return [lmap pair [lsort -integer -index 0 -unique $sizes] { lindex $pair 1 }]
}
proc upsize_slow_drivers {limit} {
  set total 0
  for {set round 1} {$round <= 4} {incr round} {
    set drivers {}
    set slow 0
    foreach pin [get_pins -hierarchical -filter "direction == input"] {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew <= $limit} {
        continue
      }
      incr slow
      foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_cells -of_objects $driver]
      }
    }
    puts "eco: round $round, $slow load pins over $limit ps"
    set grown 0
    dict for {name inst} $drivers {
      set master [get_property $inst ref_name]
      if {![regexp {^([A-Z][A-Za-z0-9]*)x[0-9]+f?_ASAP7_75t_([A-Z]+)$} $master -> family vt]} {
        continue
      }
      if {[string match clk* $name]} {
        continue
      }
      set ladder [drive_ladder $family $vt]
      set index [lsearch -exact $ladder $master]
      if {$index < 0 || $index == [llength $ladder] - 1} {
        continue
      }
      set next [lindex $ladder [expr {min($index + 2, [llength $ladder] - 1)}]]
      replace_cell $inst $next
      incr grown
    }
    puts "eco: round $round, $grown drivers grown"
    incr total $grown
    if {$grown == 0} {
      break
    }
  }
  puts "eco: $total driver sizes changed"
}
if {[info exists ::env(ECO_SLEW_PS)]} {
  upsize_slow_drivers $::env(ECO_SLEW_PS)
}

# One driver two sizes up in its own family and threshold voltage; returns the new master, or
# an empty string where the cell has no larger size
proc larger_size {master} {
  if {![regexp {^([A-Z][A-Za-z0-9]*)x[0-9]+f?_ASAP7_75t_([A-Z]+)$} $master -> family vt]} {
    return ""
  }
  set ladder [drive_ladder $family $vt]
  set index [lsearch -exact $ladder $master]
  if {$index < 0 || $index == [llength $ladder] - 1} {
    return ""
  }
  return [lindex $ladder [expr {min($index + 2, [llength $ladder] - 1)}]]
}
proc grow_driver {inst} {
  set next [larger_size [get_property $inst ref_name]]
  if {$next ne ""} {
    replace_cell $inst $next
  }
  return $next
}

set before_repair {}
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] 1
}
if {[info exists ::env(ECO_REPAIR_SLEW_MARGIN)]} {
  repair_design -slew_margin $::env(ECO_REPAIR_SLEW_MARGIN)
} else {
  repair_design
}

# Long wires from repair_design's buffers
# repair_design judges its new buffers on wire estimates, and the new route takes detours that
# the estimate does not have: in top-route-12 it put a BUFx2 at 127 um from its load, a column
# driver, and the new routes read 351.9 and 334.4 ps at that pin against 320 ps, the second as
# SLVT; three more BUFx2 that it placed 100 to 153 um from their loads read 254 to 287 ps. So a
# buffer that repair_design adds grows two sizes when its net spans more than
# ECO_LONG_WIRE_UM (half perimeter of its pins).
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {[ord::dbu_to_microns $span]}]
}
if {[info exists ::env(ECO_LONG_WIRE_UM)]} {
  set grown 0
  foreach inst [$block getInsts] {
    if {[dict exists $before_repair [$inst getName]]} {
      continue
    }
    set span 0.0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set span [expr {max($span, [net_span [$iterm getNet]])}]
      }
    }
    if {$span <= $::env(ECO_LONG_WIRE_UM)} {
      continue
    }
    set master [[$inst getMaster] getName]
    set next [grow_driver [get_cells [$inst getName]]]
    if {$next ne ""} {
      puts [format "eco: %s from %s to %s, %.1f um of net" [$inst getName] $master $next $span]
      incr grown
    }
  }
  puts "eco: $grown buffers of repair_design grown for their long nets"
}
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 5
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_pin_swap -skip_gate_cloning

# Only new and resized cells move in legalization.
# The tiles are LOCKED already and stay so: set PLACED with the rest, the south tiles on the
# core's edge failed the placement check's padding test.
proc legalize_changed {before} {
  global block
  set moved {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend moved $inst
    }
  }
  puts "eco: [llength $moved] new or resized cells"
  legalize
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Routing again
# On a routed database, the detailed router's first pass also reroutes the untouched nets over
# their old wires (500,000 markers in the first trial). So the global router updates the guides
# of the changed nets, every signal and clock wire goes, and the detailed router routes the
# whole level again on the guides.
proc route_again {} {
  global block build
  global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: wires of $destroyed nets removed"
  check_placement -verbose

  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  detailed_route -output_drc $build/reports/eco_drc.rpt -drc_report_iter_step 10 -verbose 1
  write_db $build/5_3_eco.odb

  set report [open $build/reports/eco_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $report]]
  close $report
  puts "eco: $markers markers"
  if {$markers > 0} {
    file rename -force $build/5_3_eco.odb $build/5_3_eco_failed.odb
    error "eco: $markers markers in $build/reports/eco_drc.rpt"
  }
}
legalize_changed $before
route_again

# Slow drivers after the new route
# The detailed router routes every net of the level again, and a net that crosses a north tile
# takes a different detour each time: the same write-data net read 170 ps at a load pin before
# the ECO and 407 ps after it, and the set of nets over the limit changed with every ECO. A
# driver that still leaves a pin over ECO_ROUTED_SLEW_PS on the new wires takes the SLVT cell
# of the same size, whose layout and pins are those of its LVT and RVT twins, so no wire moves.
# A driver whose output has less than ECO_ROUTED_HOLD_PS of hold slack keeps its cell.
# The fillers come after, so each gap still takes its neighbours' implant.
proc swap_slow_drivers {limit hold} {
  set drivers {}
  foreach pin [get_pins -hierarchical] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $limit} {
      continue
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] $driver
    }
  }
  set swapped 0
  dict for {name driver} $drivers {
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem vt]} {
      continue
    }
    set slack [get_property $driver slack_min]
    if {$slack < $hold} {
      puts [format "eco: %s (%s) kept, %.1f ps of hold slack" $name $master $slack]
      continue
    }
    replace_cell $inst ${stem}SL
    incr swapped
  }
  puts "eco: [dict size $drivers] drivers of pins over $limit ps on the new wires, $swapped took SLVT"
}
# extract_parasitics drops the detailed router's patches from the wires in memory, and a
# database written after it loses them: in top-route-4 the top's sign-off found 14,960 M2
# minimum-area faults and corner spacing faults around them. So the new route is extracted in
# a session of its own (eco_extract.tcl, on 5_3_eco.odb as written above), and this session only
# reads the parasitics, which leaves its wires as they are.
proc read_new_route {} {
  global build corners
  set script [file join [file dirname [info script]] eco_extract.tcl]
  exec openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    -log $build/logs/eco_extract.log $script >@ stdout 2>@ stderr
  foreach corner $corners {
    read_spef -corner $corner $build/5_3_eco_routed.spef
  }
  eco_report "new route"
}
# Drivers of pins that read more than limit ps now and that have a larger size; clock drivers
# are the clock steps' own. A driver that cannot grow is reported and left.
proc slow_pin_drivers {limit} {
  set drivers {}
  foreach pin [get_pins -hierarchical] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $limit} {
      continue
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set name [get_full_name [get_cells -of_objects $driver]]
      if {![dict exists $drivers $name] || [dict get $drivers $name] < $slew} {
        dict set drivers $name $slew
      }
    }
  }
  set growable {}
  dict for {name slew} $drivers {
    set master [get_property [get_cells $name] ref_name]
    if {[string match clk* $name] || [larger_size $master] eq ""} {
      puts [format "eco: %s (%s) cannot grow, %.1f ps at a pin" $name $master $slew]
    } else {
      dict set growable $name $slew
    }
  }
  return $growable
}
if {[info exists ::env(ECO_ROUTED_SLEW_PS)]} {
  read_new_route
  swap_slow_drivers $::env(ECO_ROUTED_SLEW_PS) $::env(ECO_ROUTED_HOLD_PS)
  write_db $build/5_3_eco.odb
}

# Hold and slow drivers on the new wires
# The repairs above time every net that they change on wire-load estimates (EST-0027), and a
# port register that moves to another leaf takes a clock wire that no estimate has: in trial
# top-fix-5, u_clk_reset_sync.q moved to a leaf 55.8 um away, its clock came 15 ps later than
# the hold repair saw, and its scan input missed hold by 6.2 ps after the new route. And a driver
# that is SLVT already is not mended by the swap above: in top-route-12 a BUFx2 that had taken
# SLVT on the first new route left 334.4 ps at its load pin on the second. So where the new
# route leaves an endpoint under ECO_ROUTED_HOLD_REPAIR_PS of hold slack, or a pin over
# ECO_ROUTED_SLEW_PS after the swap whose driver can grow, the level is repaired and routed
# again, at most ECO_ROUTES routes in all: those drivers grow two sizes, and the hold repair
# runs on the new route's parasitics with ECO_ROUTED_HOLD_MARGIN where hold is short.
if {[info exists ::env(ECO_ROUTED_HOLD_REPAIR_PS)]} {
  for {set route 2} {$route <= $::env(ECO_ROUTES)} {incr route} {
    set hold_slack [sta::worst_slack -min]
    set slow [slow_pin_drivers $::env(ECO_ROUTED_SLEW_PS)]
    if {$hold_slack >= $::env(ECO_ROUTED_HOLD_REPAIR_PS) && [dict size $slow] == 0} {
      puts [format "eco: %.1f ps of hold slack and no pin over %s ps on the new route" \
        $hold_slack $::env(ECO_ROUTED_SLEW_PS)]
      break
    }
    puts [format "eco: route %d, %.1f ps of hold slack and %d drivers of pins over %s ps" \
      $route $hold_slack [dict size $slow] $::env(ECO_ROUTED_SLEW_PS)]
    set before {}
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    if {[info exists ::env(GRT_CEILING_LAYER)]} {
      set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(GRT_CEILING_LAYER) \
        -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(GRT_CEILING_LAYER)
    }
    global_route -start_incremental
    dict for {name slew} $slow {
      set inst [get_cells $name]
      set master [get_property $inst ref_name]
      set next [grow_driver $inst]
      puts [format "eco: %s from %s to %s, %.1f ps at a pin" $name $master $next $slew]
    }
    if {$hold_slack < $::env(ECO_ROUTED_HOLD_REPAIR_PS)} {
      repair_timing -hold -hold_margin $::env(ECO_ROUTED_HOLD_MARGIN) -max_buffer_percent 5
    }
    legalize_changed $before
    route_again
    read_new_route
    swap_slow_drivers $::env(ECO_ROUTED_SLEW_PS) $::env(ECO_ROUTED_HOLD_PS)
    write_db $build/5_3_eco.odb
  }
}

# Setup on the new wires
# The repairs above time the nets that they change on wire-load estimates, and the new route
# takes other detours: in run top-pairing-1 the hold repair put an HB4xp67 on wr_valid's stem,
# setup read +27.4 ps before the new route (the flow's 30 ps input margin included) and -30.4 ps
# after it, on the paths from wr_valid to u_feeder's fill_bank_q and length registers (-1.0 ps
# in sign-off). Where the new route leaves an endpoint under ECO_ROUTED_SETUP_PS of setup slack,
# the cells of its worst path take their SLVT twins, whose layout and pins are those of the LVT
# and RVT cells, so no wire moves. The largest delay goes first, registers and clock cells keep
# theirs, and a swap that leaves the cell's output under ECO_ROUTED_HOLD_PS of hold slack at
# either corner is undone. The rounds end when every endpoint meets the target or no cell of a
# failing path can change.
proc latest_arrival {pin} {
  set latest 0
  foreach property {arrival_max_rise arrival_max_fall} {
    set arrival [get_property $pin $property]
    if {[string is double -strict $arrival]} {
      set latest [expr {max($latest, $arrival)}]
    }
  }
  return $latest
}
proc stage_delay {pin} {
  # Delay of the cell that drives pin, from its latest input to pin, at the slow corner
  set inst [get_cells -of_objects $pin]
  set out [latest_arrival $pin]
  set latest 0
  foreach input [get_pins -of_objects $inst -filter "direction == input"] {
    set latest [expr {max($latest, [latest_arrival $input])}]
  }
  return [expr {$out - $latest}]
}
proc swap_setup_paths {target hold rounds} {
  set swapped 0
  set done {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $target -sort_by_slack]
    puts [format "eco: setup round %d, %d endpoints under %.1f ps" $round [llength $ends] $target]
    if {[llength $ends] == 0} {
      break
    }
    # The paths' pins are read before any other timing query, which ends the paths.
    set path_pins {}
    foreach end $ends {
      set pins {}
      foreach pin [[$end path] pins] {
        lappend pins [get_full_name $pin]
      }
      lappend path_pins [list [get_full_name [$end pin]] $pins]
    }
    set paths {}
    foreach path $path_pins {
      lassign $path endpoint pins
      # The path's drivers that may change
      set candidates {}
      foreach pin [get_pins -quiet $pins] {
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set inst [get_cells -of_objects $pin]
        set name [get_full_name $inst]
        set master [get_property $inst ref_name]
        if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master]} {
          continue
        }
        set db_inst [[ord::get_db_block] findInst $name]
        if {$db_inst eq "NULL" || [[$db_inst getMaster] isSequential]} {
          continue
        }
        set db_net [[$db_inst findITerm [get_property $pin lib_pin_name]] getNet]
        if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} {
          continue
        }
        lappend candidates [list $name $master [get_full_name $pin] [stage_delay $pin]]
      }
      lappend paths [list $endpoint $candidates]
    }
    set changed 0
    foreach path $paths {
      lassign $path endpoint candidates
      if {[get_property [get_pins $endpoint] slack_max] >= $target} {
        continue
      }
      # Slowest first
      foreach candidate [lsort -real -decreasing -index 3 $candidates] {
        lassign $candidate name master pin delay
        if {[dict exists $done $name]} {
          continue
        }
        dict set done $name 1
        regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem vt
        replace_cell [get_cells $name] ${stem}SL
        set slack_min [get_property [get_pins $pin] slack_min]
        if {$slack_min < $hold} {
          replace_cell [get_cells $name] $master
          puts [format "eco: %s kept %s, %.1f ps of hold slack as SLVT" $name $master $slack_min]
          continue
        }
        incr swapped
        incr changed
        set slack [get_property [get_pins $endpoint] slack_max]
        puts [format "eco: %s (%s, %.1f ps) took SLVT for %s, now %.1f ps" $name $master $delay \
          $endpoint $slack]
        if {$slack >= $target} {
          break
        }
      }
    }
    if {$changed == 0} {
      break
    }
  }
  puts "eco: $swapped cells took SLVT for setup"
  report_worst_slack -max
  report_worst_slack -min
}
if {[info exists ::env(ECO_ROUTED_SETUP_PS)]} {
  swap_setup_paths $::env(ECO_ROUTED_SETUP_PS) $::env(ECO_ROUTED_HOLD_PS) 10
  write_db $build/5_3_eco.odb
}

# Fillers, as in fill.tcl
set fillers {}
foreach vt $::env(ASAP7_USE_VT) {
  set tag [dict get $vt_tags $vt]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose
write_db $build/6_1_fill.odb

extract 5_3_eco_out
eco_report "after the ECO"
