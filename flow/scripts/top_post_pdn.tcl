# Grid clearance under the notch edge's pins

# The clock, reset, APB and test pins stand on M5 along the notch's south
# edge, east of row B, and the grid's last M6 strap below that edge lies
# under their lower half. The router cannot reach the pins past it, so the
# strap segment east of the notch corner and its vias are taken out here.
# The cells below keep their rails and the M5 and M7 straps.
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]

# Notch corner, from its M6 obstruction
set notch_x {}
set notch_y {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6} {
    set notch_x [$box xMin]
    set notch_y [$box yMin]
  }
}
if {$notch_y eq {}} {
  error "top_post_pdn: no notch obstruction on M6"
}

# Height of the pins on the notch edge
set pin_height 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] == $notch_y && [$box xMin] > $notch_x} {
        set pin_height [expr {max($pin_height, [$box yMax] - [$box yMin])}]
      }
    }
  }
}
if {$pin_height == 0} {
  error "top_post_pdn: found no pins on the notch edge"
}

set removed_straps 0
set removed_vias 0
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set straps {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $m6 && [$sbox xMax] > $notch_x
          && [$sbox yMax] > $notch_y - $pin_height && [$sbox yMin] < $notch_y} {
        lappend straps $sbox
      }
    }
  }
  set vias {}
  foreach strap $straps {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] && [$sbox xMax] > [$strap xMin] && [$sbox xMin] < [$strap xMax]
            && [$sbox yMax] > [$strap yMin] && [$sbox yMin] < [$strap yMax]} {
          lappend vias $sbox
        }
      }
    }
  }
  foreach sbox [concat [lsort -unique $vias] $straps] {
    odb::dbSBox_destroy $sbox
  }
  incr removed_straps [llength $straps]
  incr removed_vias [llength [lsort -unique $vias]]
}
puts "top_post_pdn: removed $removed_straps M6 strap segments and $removed_vias vias under the notch edge's pins"
