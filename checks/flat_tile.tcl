# The tile alone at its own port budgets, one mode and corner, for the budget check of the flat timing

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set root [file dirname [file dirname [file normalize [info script]]]]
set mode [setting SIGNOFF_MODE func]
set corner [setting FLAT_CORNER SS]
set out_dir [setting FLAT_OUT $root/build/checks/flat]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

source [file dirname [info script]]/flat_common.tcl

# Design, from the routed database in OpenROAD or from the netlist in OpenSTA
if {[setting FLAT_TILE_DB ""] ne ""} {
  read_db $::env(FLAT_TILE_DB)
} else {
  read_verilog [setting FLAT_TILE_NETLIST $root/build/fre_tile/6_final.v]
  link_design fre_tile
}

# The SDC measures the clock arrival for the port budgets, so it is read after the
# parasitics, and the SPEF is read once more for the output loads, as the flow does.
set spef [setting FLAT_TILE_SPEF $root/build/fre_tile/6_final.spef]
read_spef $spef
set ::clock_tree_built 1
read_sdc [setting FLAT_TILE_SDC $root/constraints/fre_tile.sdc]
read_spef $spef

# Port delays as the SDC left them
set view ${mode}_[string tolower $corner]
set constraints [setting FLAT_TILE_CONSTRAINTS $out_dir/tile_$view.sdc]
write_sdc $constraints
set stream [open $constraints]
set written [read $stream]
close $stream

set report [open [setting FLAT_REPORT $out_dir/tile_$view.txt] w]
puts $report "view $mode $corner"

# Reference registers of the delays
set references {}
foreach line [split $written \n] {
  if {[regexp {_delay \S+ -clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line \
      -> clock pin]} {
    dict set references $pin $clock
  }
}
sta::worst_slack_cmd max
dict for {name clock} $references {
  puts $report "reference $clock $name [reference_arrival [get_pins $name] $clock]"
}

# Cells on each port's net, loads of an input and the driver of an output
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    puts $report "port $name $direction - - - - -"
    continue
  }
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq $direction} {
      puts $report "port $name $direction [get_full_name $pin] [boundary_times $pin $direction]"
    }
  }
}
puts $report end
close $report
