# Procedures shared by the scan stitching of both levels

# Scan flops in placement order: columns 5.4 um wide, walked west to east,
# up one column and down the next
proc scan_walk {flops} {
  global dbu
  set column_width [expr {round(5.4 * $dbu)}]
  set walk {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {$x / $column_width}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend walk [list $column $along [$inst getName] $inst]
  }
  return [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $walk]]]
}

# Net that a chain starts from, behind an input buffer at the port. The buffer that
# buffer_ports left is used, or one is added at the core edge next to the pin.
proc port_net {name} {
  global block db vt_tags
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set output [[[lindex $loads 0] getInst] findITerm Y]
  } elseif {[llength $loads] == 0} {
    set master [$db findMaster BUFx2_ASAP7_75t_[dict get $vt_tags [lindex $::env(ASAP7_USE_VT) 0]]]
    set base [string map [list "\[" _ "\]" ""] $name]
    set buffer [odb::dbInst_create $block $master "${base}_buffer"]
    [$buffer findITerm A] connect $net
    set output [$buffer findITerm Y]
    set core [$block getCoreArea]
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  } else {
    error "scan_stitch: $name already has loads"
  }
  set chain_net [$output getNet]
  if {$chain_net eq "NULL"} {
    set chain_net [odb::dbNet_create $block "${name}_buffered"]
    $output connect $chain_net
  }
  return $chain_net
}

# Output net of a flop, made when nothing reads it yet
proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Connects each flop's SI to the output before it and returns the last output
proc stitch {walk previous chain report} {
  foreach entry $walk {
    set inst [lindex $entry 3]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
    puts $report "$chain [$inst getName]"
  }
  return $previous
}

# Removes the tie cells and buffers that drove a port before the chain took it over
proc sweep_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL"} {
      return
    }
    if {![regexp {^(TIELO|TIEHI|BUF|HB)} [[$driver getMaster] getName]]} {
      return
    }
    set upstream NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Drives a scan output port from the chain's last output through a buffer placed beside the last flop
proc drive_scan_out {chain previous last_flop} {
  global block db vt_tags
  set out_name "scan_out\[$chain\]"
  set out_port [$block findBTerm $out_name]
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    sweep_driver $old_net
  }
  set kept [$block findNet $out_name]
  if {$kept ne "NULL"} {
    $kept rename "scan_out_tie$chain"
  }
  set out_net [odb::dbNet_create $block $out_name]
  $out_port connect $out_net
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_[dict get $vt_tags [lindex $::env(ASAP7_USE_VT) 0]]]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[$last_flop getLocation]
  $buffer setPlacementStatus PLACED
}
