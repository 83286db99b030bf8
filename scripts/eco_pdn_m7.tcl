# ECO on a routed top: over each hardened slice, a second M7 strap of each rail halfway
# between the grid's M7 straps, with vias down to the slice's M6 supply pins and up to the
# M8 straps of its rail, at the places of the grid's own vias shifted by the same offset.
# The top routes no signal over the slices' obstructions, and the new straps stay inside
# them, clear of the trunk's wires in the east margin. A via is kept only where metal of its
# own net covers both of its layers. Run through the flow's environment on the variant's
# 6_1_fill.odb: make top-eco
#
#   PME_PDN_M7_SHIFT_UM   offset of the new straps from the grid's, half the M7 pitch
#   PME_PDN_M7_BLOCK      master of the hardened slices
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set um [$tech getDbUnitsPerMicron]
set shift [expr {round($::env(PME_PDN_M7_SHIFT_UM) * $um)}]
set m6 [$tech findLayer M6]

proc pme_pdn_covered {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box a b c d
    if {$a <= $x0 && $b <= $y0 && $c >= $x1 && $d >= $y1} { return 1 }
  }
  return 0
}

# the slices' obstruction extents and their M6 supply pins, in the top's coordinates
set regions {}
set pins [dict create VDD {} VSS {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PME_PDN_M7_BLOCK)} { continue }
  set extent {}
  foreach obs [[$inst getMaster] getObstructions] {
    if {[[$obs getTechLayer] getName] ne "M6"} { continue }
    set extent [list [$obs xMin] [$obs yMin] [$obs xMax] [$obs yMax]]
  }
  if {![llength $extent]} {
    utl::error FLW 995 "pdn eco: [$inst getName] has no M6 obstruction"
  }
  set bbox [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ne "R0" && $orient ne "MX"} {
    utl::error FLW 989 "pdn eco: [$inst getName] is $orient, not R0 or MX"
  }
  # the M6 obstruction spans the slice but for its margins; its x extent does not depend on
  # the slice's mirroring about the x axis
  set ix [$bbox xMin]
  set iy [$bbox yMin]
  set height [expr {[$bbox yMax] - [$bbox yMin]}]
  lappend regions [list [expr {$ix + [lindex $extent 0]}] $iy [expr {$ix + [lindex $extent 2]}] [$bbox yMax]]
  foreach mterm [[$inst getMaster] getMTerms] {
    set name [$mterm getName]
    if {![dict exists $pins $name]} { continue }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $m6} { continue }
        if {$orient eq "R0"} {
          set b [expr {$iy + [$box yMin]}]
          set d [expr {$iy + [$box yMax]}]
        } else {
          set b [expr {$iy + $height - [$box yMax]}]
          set d [expr {$iy + $height - [$box yMin]}]
        }
        dict lappend pins $name [list [expr {$ix + [$box xMin]}] $b [expr {$ix + [$box xMax]}] $d]
      }
    }
  }
}
if {[llength $regions] != 4} {
  utl::error FLW 996 "pdn eco: [llength $regions] hardened blocks, expected four slices"
}

proc pme_pdn_region {regions x0 y0 x1 y1} {
  foreach region $regions {
    lassign $region a b c d
    if {$a <= $x0 && $c >= $x1 && $y0 < $d && $y1 > $b} { return $region }
  }
  return {}
}

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set m7 {}
  set m8 {}
  set copies {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL" || ![regexp {^via(6_7|7_8)_} [$via getName] -> pair]} { continue }
        lappend copies [list via $via [$box xMin] [$box yMin] [$box xMax] [$box yMax] $pair]
        continue
      }
      set layer [[$box getTechLayer] getName]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$layer eq "M7"} { lappend m7 $rect; lappend copies [list strap [$box getTechLayer] {*}$rect] }
      if {$layer eq "M8"} { lappend m8 $rect }
    }
  }
  set copies [concat [lsearch -all -inline -index 0 $copies strap] [lsearch -all -inline -index 0 $copies via]]
  set new_swire [odb::dbSWire_create $net ROUTED]
  set added {}
  set vias 0
  foreach copy $copies {
    lassign $copy kind what x0 y0 x1 y1 pair
    set x0 [expr {$x0 + $shift}]
    set x1 [expr {$x1 + $shift}]
    if {$kind eq "strap"} {
      # one new strap over each slice that the shifted strap crosses, inside its obstruction
      foreach region $regions {
        lassign $region a b c d
        if {$x0 < $a || $x1 > $c} { continue }
        odb::dbSBox_create $new_swire $what $x0 $b $x1 $d STRIPE
        lappend added [list $x0 $b $x1 $d]
      }
      continue
    }
    if {![pme_pdn_covered $added $x0 $y0 $x1 $y1]} { continue }
    set lower [expr {$pair eq "6_7" ? [dict get $pins $name] : $added}]
    set upper [expr {$pair eq "6_7" ? $added : $m8}]
    if {![pme_pdn_covered $lower $x0 $y0 $x1 $y1] || ![pme_pdn_covered $upper $x0 $y0 $x1 $y1]} { continue }
    set via_box [odb::dbSBox_create $new_swire $what [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE]
    if {[$via_box xMin] != $x0 || [$via_box yMin] != $y0} {
      utl::error FLW 997 "pdn eco: a copied [$what getName] lands at [$via_box xMin] [$via_box yMin], not $x0 $y0"
    }
    incr vias
  }
  # the new straps keep M7's spacing from every strap of the other rail
  set other [expr {$name eq "VDD" ? "VSS" : "VDD"}]
  foreach swire [[$block findNet $other] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} { continue }
      foreach strap $added {
        lassign $strap a b c d
        if {[$box xMin] < $c + 72 && [$box xMax] > $a - 72 && [$box yMin] < $d && [$box yMax] > $b} {
          utl::error FLW 998 "pdn eco: a new $name M7 strap at [expr {double($a) / $um}] um comes within 0.072 um of a $other strap"
        }
      }
    }
  }
  utl::info FLW 999 "pdn eco: $name gets [llength $added] M7 straps over the slices and $vias vias"
  if {![llength $added] || !$vias} {
    utl::error FLW 994 "pdn eco: nothing added to $name"
  }
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
