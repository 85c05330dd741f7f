# Netlist of a stitched database, and the scan inputs of its hardened blocks

read_db $::env(CHECK_DB)

# Fillers and taps have no function and no model
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)

# Flop or port that drives a net, looking through buffers
proc scan_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return -
    }
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return -
}

set hookup [open $::env(CHECK_HOOKUP) w]
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$inst isBlock] && [string match {scan_in\[*\]} $pin]} {
      puts $hookup "[scan_source [$iterm getNet]] [$inst getName] [[$inst getMaster] getName] $pin"
    }
  }
}
close $hookup
