# Supply via stacks leave small pads on the layers that they cross: on M3, about 90 x 34 nm at
# each crossing of an M5 strap with an M2 rail. An edge of 36 nm or less is a short edge in the
# kit's spacing table, and the gap from a short edge to a longer one must be 25 nm (M3.S.2),
# while the technology LEF gives the router 18 nm there. Each such pad is grown to a rectangle
# whose every side is longer than 36 nm, so that the router's 18 nm meets the kit's side-to-side
# rule (M3.S.1) at the pad. checks/kit_rules.drc measures the result over the whole die.

# widen_supply_pads LAYER MIN_UM: grow the pads of the supply vias on LAYER to MIN_UM or more on
# each side; returns the number of pads grown.
proc widen_supply_pads {layer_name min_um} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "widen_supply_pads: no layer $layer_name"
  }
  set min [expr {int(ceil($min_um * [$block getDbUnitsPerMicron]))}]
  set grown 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      # The boxes on LAYER of the vias at one place, as one bounding box
      set pads [dict create]
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        lassign [$sbox getViaXY] x y
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] ne $layer} {
            continue
          }
          set new [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          if {[dict exists $pads "$x $y"]} {
            lassign [dict get $pads "$x $y"] x1 y1 x2 y2
            lassign $new n1 m1 n2 m2
            set new [list [expr {min($x1, $n1)}] [expr {min($y1, $m1)}] [expr {max($x2, $n2)}] \
              [expr {max($y2, $m2)}]]
          }
          dict set pads "$x $y" $new
        }
      }
      dict for {place box} $pads {
        lassign $box x1 y1 x2 y2
        if {$x2 - $x1 >= $min && $y2 - $y1 >= $min} {
          continue
        }
        if {$x2 - $x1 < $min} {
          set grow [expr {$min - ($x2 - $x1)}]
          set x1 [expr {$x1 - $grow / 2}]
          set x2 [expr {$x1 + $min}]
        }
        if {$y2 - $y1 < $min} {
          set grow [expr {$min - ($y2 - $y1)}]
          set y1 [expr {$y1 - $grow / 2}]
          set y2 [expr {$y1 + $min}]
        }
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 "NONE"
        incr grown
      }
    }
  }
  return $grown
}
