# Libraries and settings for every stage of our own flow

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set vt_tags {LVT L RVT R SLVT SL}
set_thread_count $::env(NUM_CORES)
source $platform/liberty_suppressions.tcl

# Liberty of one corner, the slow one unless LIB_CORNER names another
set corner SS
if {[info exists ::env(LIB_CORNER)]} {
  set corner $::env(LIB_CORNER)
}

# Stages that repair hold load the slow and the fast corner together (LIB_CORNERS)
set corners [list $corner]
if {[info exists ::env(LIB_CORNERS)]} {
  set corners $::env(LIB_CORNERS)
  define_corners {*}$corners
}
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach lib_corner $corners {
  set corner_flag {}
  if {[llength $corners] > 1} {
    set corner_flag [list -corner $lib_corner]
  }
  foreach vt $::env(ASAP7_USE_VT) {
    dict for {group release} $releases {
      read_liberty {*}$corner_flag \
        [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_$release.lib*]
    }
  }
  if {[info exists ::env(MACRO_LIBS_$lib_corner)]} {
    foreach lib $::env(MACRO_LIBS_$lib_corner) {
      read_liberty {*}$corner_flag $lib
    }
  }
}

proc read_lefs {} {
  global platform vt_tags
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(ASAP7_USE_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
  }
  if {[info exists ::env(MACRO_LEFS)]} {
    foreach lef $::env(MACRO_LEFS) {
      read_lef $lef
    }
  }
}

# Timing setup once a database is loaded
proc read_timing_setup {} {
  global platform
  read_sdc $::env(SDC_FILE)
  source $platform/setRC.tcl
  # The platform gives M8 and M9 no resistance, which stops the grid's drop analysis, so
  # they get the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  source $platform/fastroute.tcl
  set_dont_use $::env(FLOW_DONT_USE)
}

# Legalization, with a wider reach where a level sets MAX_DISPLACEMENT (sites and rows)
proc legalize {} {
  if {[info exists ::env(MAX_DISPLACEMENT)]} {
    detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
  } else {
    detailed_placement
  }
}

# A repair command, whose own legalization reaches only 27 um. Where that fails (DPL-0036) on a
# level with MAX_DISPLACEMENT, the stage goes on and legalize places the leftover buffers.
proc repair_with_reach {args} {
  if {[catch {{*}$args} message]} {
    if {![info exists ::env(MAX_DISPLACEMENT)] || ![string match *DPL-0036* $message]} {
      error $message
    }
    puts "repair_with_reach: [lindex $args 0] left cells unplaced, legalized with a wider reach"
    legalize
  }
}
