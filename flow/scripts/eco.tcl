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

repair_design
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 5
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_pin_swap -skip_gate_cloning

# Only new and resized cells move in legalization.
# The tiles are LOCKED already and stay so: set PLACED with the rest, the south tiles on the
# core's edge failed the placement check's padding test.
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

# Routing again
# On a routed database, the detailed router's first pass also reroutes the untouched nets over
# their old wires (500,000 markers in the first trial). So the global router updates the guides
# of the changed nets, every signal and clock wire goes, and the detailed router routes the
# whole level again on the guides.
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
if {[info exists ::env(ECO_ROUTED_SLEW_PS)]} {
  set script [file join [file dirname [info script]] eco_extract.tcl]
  exec openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    -log $build/logs/eco_extract.log $script >@ stdout 2>@ stderr
  foreach corner $corners {
    read_spef -corner $corner $build/5_3_eco_routed.spef
  }
  eco_report "new route"
  swap_slow_drivers $::env(ECO_ROUTED_SLEW_PS) $::env(ECO_ROUTED_HOLD_PS)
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
