# ECO on a routed top: a second, narrower M8 strap of each rail between the grid's M8
# pairs, with vias to the M7 and M9 straps that it crosses, at the places of the grid's own
# vias and with as many cut rows of the same pitch as the narrower strap holds. No signal is
# routed above M7, so nothing but the supply shares these layers. A via is kept only where
# straps of its own net cover both of its layers, and a new strap must keep the spacing that
# M8's table sets for wide metal from every strap of the other rail. Run through the flow's
# environment on the variant's 6_1_fill.odb: make top-eco
#
#   PME_PDN_SHIFT_VDD_UM, PME_PDN_SHIFT_VSS_UM   offset of a rail's new strap from its own
#   PME_PDN_WIDTH_UM                             width of the new straps
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set um [$tech getDbUnitsPerMicron]
set width [expr {round($::env(PME_PDN_WIDTH_UM) * $um)}]
set die [$block getDieArea]

proc pme_pdn_covered {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box a b c d
    if {$a <= $x0 && $b <= $y0 && $c >= $x1 && $d >= $y1} { return 1 }
  }
  return 0
}

# straps of each rail by layer
set straps [dict create]
foreach name {VDD VSS} {
  foreach layer {M7 M8 M9} { dict set straps $name,$layer {} }
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} { continue }
      set layer [[$box getTechLayer] getName]
      if {[lsearch -exact {M7 M8 M9} $layer] < 0} { continue }
      dict lappend straps $name,$layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
# M8's spacing table asks 1.0 um beside metal 1.0 um wide or more over a run of 1.8 um
set spacing [expr {round(1.0 * $um)}]

# the grid's vias with as many cut rows as the narrower strap holds
proc pme_pdn_narrow_via {via width} {
  set block [ord::get_db_block]
  set params [$via getViaParams]
  set rows [$params getNumCutRows]
  set pitch [expr {[$params getYCutSize] + [$params getYCutSpacing]}]
  set enclosure [expr {max([$params getYBottomEnclosure], [$params getYTopEnclosure])}]
  while {$rows > 1 && $rows * $pitch - [$params getYCutSpacing] + 2 * $enclosure > $width} {
    incr rows -1
  }
  set name [regsub {_(\d+)_(\d+)_(\d+)_(\d+)$} [$via getName] "_n_${rows}_\\2_\\3_\\4"]
  set narrow [$block findVia $name]
  if {$narrow eq "NULL"} {
    set narrow [odb::dbVia_create $block $name]
    $params setNumCutRows $rows
    $narrow setViaParams $params
  }
  return $narrow
}

foreach name {VDD VSS} {
  set other [expr {$name eq "VDD" ? "VSS" : "VDD"}]
  set net [$block findNet $name]
  set shift [expr {round($::env(PME_PDN_SHIFT_${name}_UM) * $um)}]
  set copies {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL" || ![regexp {^via(7_8|8_9)_} [$via getName] -> pair]} { continue }
        lappend copies [list via $via [$box xMin] [$box yMin] [$box xMax] [$box yMax] $pair]
      } elseif {[[$box getTechLayer] getName] eq "M8"} {
        lappend copies [list strap [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  # straps first, since a via between M7 and M8 needs its new strap
  set copies [concat [lsearch -all -inline -index 0 $copies strap] [lsearch -all -inline -index 0 $copies via]]
  set new_swire [odb::dbSWire_create $net ROUTED]
  set added_straps {}
  set added_vias 0
  set skipped 0
  foreach copy $copies {
    lassign $copy kind what x0 y0 x1 y1 pair
    # the new shape keeps its center's offset, at the new strap's width
    set center [expr {($y0 + $y1) / 2 + $shift}]
    if {$kind eq "strap"} {
      set y0 [expr {$center - $width / 2}]
      set y1 [expr {$y0 + $width}]
    } else {
      set what [pme_pdn_narrow_via $what $width]
      set box [lindex [lsort -command {apply {{a b} {expr {[$b getDY] - [$a getDY]}}}} [$what getBoxes]] 0]
      set height [expr {[$box yMax] - [$box yMin]}]
      set y0 [expr {$center - $height / 2}]
      set y1 [expr {$y0 + $height}]
    }
    if {$y1 > [$die yMax]} { incr skipped; continue }
    if {$kind eq "strap"} {
      foreach box [dict get $straps $other,M8] {
        lassign $box a b c d
        if {$y0 < $d + $spacing && $y1 > $b - $spacing && $x0 < $c && $x1 > $a} {
          utl::error FLW 990 "pdn eco: new $name M8 strap at [expr {double($y0) / $um}] um comes within 0.5 um of a $other strap"
        }
      }
      odb::dbSBox_create $new_swire $what $x0 $y0 $x1 $y1 STRIPE
      lappend added_straps [list $x0 $y0 $x1 $y1]
    } else {
      set lower [expr {$pair eq "7_8" ? "M7" : "M8"}]
      set upper [expr {$pair eq "7_8" ? "M8" : "M9"}]
      set lower_boxes [expr {$lower eq "M8" ? $added_straps : [dict get $straps $name,$lower]}]
      set upper_boxes [expr {$upper eq "M8" ? $added_straps : [dict get $straps $name,$upper]}]
      if {![pme_pdn_covered $lower_boxes $x0 $y0 $x1 $y1] || ![pme_pdn_covered $upper_boxes $x0 $y0 $x1 $y1]} {
        incr skipped
        continue
      }
      set via_box [odb::dbSBox_create $new_swire $what [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE]
      if {[$via_box xMin] != $x0 || [$via_box yMin] != $y0 || [$via_box xMax] != $x1 || [$via_box yMax] != $y1} {
        utl::error FLW 993 "pdn eco: a copied [$what getName] lands at [$via_box xMin] [$via_box yMin], not $x0 $y0"
      }
      incr added_vias
    }
  }
  utl::info FLW 991 "pdn eco: $name gets [llength $added_straps] M8 straps and $added_vias vias, $skipped copies left out"
  if {![llength $added_straps] || !$added_vias} {
    utl::error FLW 992 "pdn eco: nothing added to $name"
  }
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
