# Abstract and timing model of the placed block, one corner a session

source [file dirname [info script]]/load.tcl
read_db $build/3_place.odb

# write_timing_model counts the clock port's driving cell into every arc, so the model
# is written from the SDC without it.
set ::timing_model 1
read_timing_setup
estimate_parasitics -placement

write_timing_model -library_name $::env(DESIGN_NAME)_[string tolower $corner] \
  $build/$::env(DESIGN_NAME)_[string tolower $corner].lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$::env(DESIGN_NAME).lef
}
