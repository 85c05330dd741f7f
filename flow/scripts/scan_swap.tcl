# Netlist into the database, every flop replaced by its scan twin

source [file dirname [info script]]/load.tcl
read_lefs
read_verilog $build/1_synth.v
link_design $::env(DESIGN_NAME)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# DFFHQNx* to SDFHx*
# OpenDB swaps masters only between cells with the same pins, so each flop is destroyed
# and rebuilt under its own name with D, CLK and QN on their nets and SE on scan_en.
# SI stays open until the chains are stitched in placement order.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# No flop may be left without a scan twin
set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    lappend left "[$inst getName] ($master)"
  }
}
if {[llength $left]} {
  error "scan_swap: [llength $left] flops or latches have no scan twin: [lrange $left 0 9]"
}
if {$swapped == 0} {
  error "scan_swap: no DFFHQNx* flop found"
}
puts "scan_swap: $swapped flops replaced by SDFHx*"

write_db $build/2_1_scan_swap.odb
