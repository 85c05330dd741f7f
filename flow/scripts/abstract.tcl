# Abstract and timing model of the block, one corner a session
# ABSTRACT_SOURCE = final (the default) writes the views that the top is placed, timed and routed
# against, from the routed database and its extracted parasitics. ABSTRACT_SOURCE = place writes
# the slow model of the placed block under the name fre_tile_place_ss.lib, which only the top's
# synthesis reads, and a placed LEF for the checks of the top's synthesized netlist.
# With several corners loaded, a fast model gets the slow clock-to-output, so each corner has a
# session of its own (load.tcl loads only LIB_CORNER).

source [file dirname [info script]]/load.tcl
set source final
if {[info exists ::env(ABSTRACT_SOURCE)]} {
  set source $::env(ABSTRACT_SOURCE)
}
set name $::env(DESIGN_NAME)
set lower [string tolower $corner]

# write_timing_model counts an input's driving cell into every arc, the clock's too, so the
# model is written from the SDC without any (fre_tile.sdc reads ::timing_model).
set ::timing_model 1
if {$source eq "final"} {
  read_db $build/6_final.odb
  read_spef $build/6_final.spef
  set ::clock_tree_built 1
  read_timing_setup
  read_spef $build/6_final.spef
  set prefix $name
} elseif {$source eq "place"} {
  read_db $build/3_place.odb
  read_timing_setup
  estimate_parasitics -placement
  set prefix ${name}_place
} else {
  error "abstract.tcl: ABSTRACT_SOURCE is final or place, not $source"
}

# write_timing_model sets the SDC's derates aside. With ABSTRACT_DERATE = 1 (the engine's rule)
# the model is written under an underated name, and every port arc is timed with the derates and
# without, for scripts/liberty_derate.py to add the difference to the model. The tile's model
# stays underated because the top's SDC derates it.
set derate [expr {[info exists ::env(ABSTRACT_DERATE)] && $::env(ABSTRACT_DERATE)}]
set model $build/${prefix}_$lower.lib
if {$derate} {
  set model $build/${prefix}_${lower}_underated.lib
}
write_timing_model -library_name ${prefix}_$lower $model
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$prefix.lef
}

# Port arcs last, since they remove the derates
if {$derate} {
  source [file dirname [file dirname [file dirname [file normalize [info script]]]]]/scripts/port_arcs.tcl
  write_port_arcs $build/${prefix}_${lower}_arcs.txt $corner
}
