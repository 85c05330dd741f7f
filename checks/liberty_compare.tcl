# The engine's routed timing at its ports, one corner a session, for liberty_compare.py

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set root [file dirname [file dirname [file normalize [info script]]]]
set corner [setting LIBERTY_CORNER SS]
set platform $::env(FLOW_HOME)/platforms/asap7

# Libraries of the corner
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach vt {LVT RVT SLVT} {
  dict for {group release} $releases {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $::env(LIBERTY_TILE)

# Routed top
read_verilog $::env(LIBERTY_NETLIST)
link_design fre_top
read_spef $::env(LIBERTY_SPEF)

# The Liberty is written from the SDC in its default mode, func, with scan_en left free and
# without input drivers (abstract.tcl), so the routed timing takes exactly those constraints.
# Its output loads are timed wrongly until the SPEF is read once more.
set ::clock_tree_built 1
set ::timing_model 1
if {[info exists ::env(SIGNOFF_MODE)]} {
  unset ::env(SIGNOFF_MODE)
}
read_sdc $root/constraints/fre_top.sdc
read_spef $::env(LIBERTY_SPEF)

# The routed timing with the SDC's on-chip variation, and again without it, which is how
# write_timing_model times the block
source $root/scripts/port_arcs.tcl
write_port_arcs $::env(LIBERTY_REPORT) $corner
