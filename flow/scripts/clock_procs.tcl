# Clock tree reports shared by the stages

# Clock arrival at the registers of each clock, and at each macro's or block's clock pins,
# in ps at the first corner loaded. A block's pin adds the block's own insertion inside it.
proc report_sink_arrivals {} {
  set macros [::clock_arrival::macros]
  lappend macros fakeram_256x128
  dict for {clock pins} [::clock_arrival::latencies $macros] {
    set times {}
    dict for {pin corners} $pins {
      lappend times [sta::format_time [lindex [dict values $corners] 0] 4]
    }
    set times [lsort -real $times]
    puts [format "sink arrivals: %s registers %.1f to %.1f ps, mean %.1f ps over %d" $clock \
      [lindex $times 0] [lindex $times end] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [llength $times]]
  }
  foreach db_inst [[ord::get_db_block] getInsts] {
    if {![[$db_inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_cells [$db_inst getName]]] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set vertex [lindex [$pin vertices] 0]
      dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
        puts [format "sink arrivals: %s %s %.1f ps" $clock [get_full_name $pin] \
          [sta::format_time [lindex [dict values $corners] 0] 4]]
      }
    }
  }
}
