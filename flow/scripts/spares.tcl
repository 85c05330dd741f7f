# Spare cell groups for metal-only fixes
# Sourced by detail_place.tcl after the repairs and before legalization, so that neither scan
# stitching nor the repairs see the spares. Each group stands at a row site chosen so that every
# register of the level lies within SPARE_REACH_UM of a group (a greedy cover over sites on a
# SPARE_PITCH_UM grid), holds one cell of each master in SPARE_CELLS and a TIELO cell, and has
# every input tied to that cell. Outputs stay open.

set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(SPARE_REACH_UM) * $dbu}]
set pitch [expr {$::env(SPARE_PITCH_UM) * $dbu}]
set tie_master [[ord::get_db] findMaster $::env(SPARE_TIE)]
if {$tie_master eq "NULL"} {
  error "spares: no cell $::env(SPARE_TIE)"
}
set group_masters {}
foreach name $::env(SPARE_CELLS) {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name"
  }
  lappend group_masters $master
}

# Registers of the level
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [$master getType] eq "CORE"} {
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {[llength $registers] == 0} {
  error "spares: no registers"
}

# Candidate sites, one per grid square, at the start of a row
set group_width 0
foreach master [concat $group_masters [list $tie_master]] {
  incr group_width [$master getWidth]
}
set sites [dict create]
foreach row [lsort -command {apply {{a b} {
    set pa [[$a getBBox] yMin]
    set pb [[$b getBBox] yMin]
    expr {$pa == $pb ? [[$a getBBox] xMin] - [[$b getBBox] xMin] : $pa - $pb}}}} [$block getRows]] {
  set box [$row getBBox]
  if {[$box dx] < $group_width} {
    continue
  }
  set site_width [[$row getSite] getWidth]
  for {set x [$box xMin]} {$x + $group_width <= [$box xMax]} {incr x $pitch} {
    set key "[expr {$x / $pitch}],[expr {[$box yMin] / $pitch}]"
    if {![dict exists $sites $key]} {
      set snapped [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
      dict set sites $key [list $snapped [$box yMin] [$row getOrient]]
    }
  }
}

# Greedy cover: the site that reaches most uncovered registers, until none is left
set reach2 [expr {double($reach) * $reach}]
set covers [dict create]
dict for {key site} $sites {
  lassign $site sx sy
  set cx [expr {$sx + $group_width / 2}]
  set cy [expr {$sy + [[lindex $group_masters 0] getHeight] / 2}]
  set reached {}
  set index 0
  foreach register $registers {
    lassign $register rx ry
    if {(double($rx - $cx) * ($rx - $cx) + double($ry - $cy) * ($ry - $cy)) <= $reach2} {
      lappend reached $index
    }
    incr index
  }
  if {[llength $reached] > 0} {
    dict set covers $key $reached
  }
}
set uncovered [dict create]
for {set index 0} {$index < [llength $registers]} {incr index} {
  dict set uncovered $index 1
}
set chosen {}
while {[dict size $uncovered] > 0} {
  set best {}
  set best_count 0
  dict for {key reached} $covers {
    set count 0
    foreach index $reached {
      if {[dict exists $uncovered $index]} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best $key
      set best_count $count
    }
  }
  if {$best eq {}} {
    # A register beyond the reach of every row site wide enough for a group (in the top placed
    # against the tile's placement views, two such lay in the band) gets a group at the
    # nearest such site; check_cells judges the distance.
    set index [lindex [dict keys $uncovered] 0]
    lassign [lindex $registers $index] rx ry
    set nearest {}
    set nearest_d2 {}
    dict for {key site} $sites {
      lassign $site sx sy
      set cx [expr {$sx + $group_width / 2}]
      set cy [expr {$sy + [[lindex $group_masters 0] getHeight] / 2}]
      set d2 [expr {double($rx - $cx) * ($rx - $cx) + double($ry - $cy) * ($ry - $cy)}]
      if {$nearest eq {} || $d2 < $nearest_d2} {
        set nearest $key
        set nearest_d2 $d2
      }
    }
    if {$nearest eq {}} {
      error "spares: no row site holds a group"
    }
    puts [format "spares: register at (%.1f, %.1f) um lies %.1f um from the nearest row site for a group" \
      [expr {double($rx) / $dbu}] [expr {double($ry) / $dbu}] [expr {sqrt($nearest_d2) / $dbu}]]
    dict unset uncovered $index
    if {$nearest in $chosen} {
      continue
    }
    if {[dict exists $covers $nearest]} {
      set best $nearest
    } else {
      lappend chosen $nearest
      continue
    }
  }
  foreach index [dict get $covers $best] {
    dict unset uncovered $index
  }
  dict unset covers $best
  lappend chosen $best
}

# Groups: cells side by side from the site, inputs tied low, left to the legalizer
set group 0
set spare_area 0
set held {}
set held_nets {}
foreach key $chosen {
  lassign [dict get $sites $key] x y orient
  set tie [odb::dbInst_create $block $tie_master spare_${group}_tie]
  set tie_net [odb::dbNet_create $block spare_${group}_low]
  foreach mterm [$tie_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      [$tie findITerm [$mterm getName]] connect $tie_net
    }
  }
  set cells [list $tie]
  set index 0
  foreach master $group_masters {
    set cell [odb::dbInst_create $block $master spare_${group}_$index]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        [$cell findITerm [$mterm getName]] connect $tie_net
      }
    }
    lappend cells $cell
    incr index
  }
  foreach cell $cells {
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr x [[$cell getMaster] getWidth]
    set spare_area [expr {$spare_area + double([[$cell getMaster] getWidth]) * [[$cell getMaster] getHeight]}]
    # A flop under dont_touch stops the clock tree builder, so only the gates are held.
    if {![[$cell getMaster] isSequential]} {
      lappend held $cell
    }
  }
  lappend held_nets $tie_net
  incr group
}
# Supply pins first: global_connect skips a cell under dont_touch, and in the first trial
# the tile's 325 held spares kept their VDD and VSS pins on no net (sign-off's grid check).
global_connect
foreach cell $held {
  foreach iterm [$cell getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "spares: [$cell getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
  $cell setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
puts [format "spares: %d groups of %d cells for %d registers within %.0f um, %.1f um2" \
  $group [expr {[llength $group_masters] + 1}] [llength $registers] $::env(SPARE_REACH_UM) \
  [expr {$spare_area / $dbu / $dbu}]]
