add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, straps and mesh
# the M9 straps are the supply pins, under the bumps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 at half the M6 pitch, as in the slice, for the rails' own drop
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays break the V6 and V8 spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices
# the core's M7 straps land on each slice's M6 supply pins; the core's straps stop 1.08 um
# short of a slice's west edge, where an M6 strap and its vias left a pin on that row no access
define_pdn_grid -name slice -voltage_domains CORE -macro -cells pme_slice -halo {1.08 0 0 0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

# srams
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_2048x39 fakeregfile_64x64} \
  -orient {R0 R180 MX MY} -halo {1.08 1.08 1.08 1.08}
# the SRAMs draw 3 and 6 mW each through their M4 pins, so they get dense M5 straps of
# their own, joined to M6 directly
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# second straps
# pdngen lays one stripe pattern a layer in a grid, and M7 stripes in the slices' macro
# grid leave the 1.08 um channels between the slices unrepaired (PDN-0179), so the second
# M8 strap of each rail and the second M7 strap over the slices are drawn by the procedures
# below, which the flow's POST_PDN_TCL hook (flow/hooks/top_post_pdn.tcl) calls once pdngen
# has built the grid; their sizes are derived in doc/flow.rst, Power grid of the top

proc pme_pdn_covered {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box a b c d
    if {$a <= $x0 && $b <= $y0 && $c >= $x1 && $d >= $y1} { return 1 }
  }
  return 0
}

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

proc pme_pdn_region {regions x0 y0 x1 y1} {
  foreach region $regions {
    lassign $region a b c d
    if {$a <= $x0 && $c >= $x1 && $y0 < $d && $y1 > $b} { return $region }
  }
  return {}
}

# a second, narrower M8 strap of each rail between the grid's M8 pairs, with vias to the M7
# and M9 straps that it crosses, at the places of the grid's own vias and with as many cut
# rows of the same pitch as the narrower strap holds. No signal is routed above M7. A via is
# kept only where straps of its own net cover both of its layers, and a new strap must keep
# the spacing that M8's table sets for wide metal from every strap of the other rail.
#   width_um    width of the new straps
#   shifts_um   dict of each rail's offset of its new strap from its own
proc pme_pdn_m8_straps {width_um shifts_um} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set um [$tech getDbUnitsPerMicron]
  set width [expr {round($width_um * $um)}]
  set die [$block getDieArea]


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

  foreach name {VDD VSS} {
    set other [expr {$name eq "VDD" ? "VSS" : "VDD"}]
    set net [$block findNet $name]
    set shift [expr {round([dict get $shifts_um $name] * $um)}]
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
            utl::error FLW 990 "second straps: new $name M8 strap at [expr {double($y0) / $um}] um comes within 0.5 um of a $other strap"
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
          utl::error FLW 993 "second straps: a copied [$what getName] lands at [$via_box xMin] [$via_box yMin], not $x0 $y0"
        }
        incr added_vias
      }
    }
    utl::info FLW 991 "second straps: $name gets [llength $added_straps] M8 straps and $added_vias vias, $skipped copies left out"
    if {![llength $added_straps] || !$added_vias} {
      utl::error FLW 992 "second straps: nothing added to $name"
    }
  }
}

# over each hardened slice, a second M7 strap of each rail halfway between the grid's M7
# straps, with vias down to the slice's M6 supply pins and up to the M8 straps of its rail,
# at the places of the grid's own vias shifted by the same offset. The new straps stay
# inside the slices' M6 obstructions, clear of the trunk's wires in the east margin. A via
# is kept only where metal of its own net covers both of its layers.
#   shift_um    offset of the new straps from the grid's, half the M7 pitch
#   master      master of the hardened slices
proc pme_pdn_m7_slice_straps {shift_um master} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set um [$tech getDbUnitsPerMicron]
  set shift [expr {round($shift_um * $um)}]
  set m6 [$tech findLayer M6]


  # the slices' obstruction extents and their M6 supply pins, in the top's coordinates
  set regions {}
  set pins [dict create VDD {} VSS {}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} { continue }
    set extent {}
    foreach obs [[$inst getMaster] getObstructions] {
      if {[[$obs getTechLayer] getName] ne "M6"} { continue }
      set extent [list [$obs xMin] [$obs yMin] [$obs xMax] [$obs yMax]]
    }
    if {![llength $extent]} {
      utl::error FLW 995 "second straps: [$inst getName] has no M6 obstruction"
    }
    set bbox [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ne "R0" && $orient ne "MX"} {
      utl::error FLW 989 "second straps: [$inst getName] is $orient, not R0 or MX"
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
    utl::error FLW 996 "second straps: [llength $regions] hardened blocks, expected four slices"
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
        utl::error FLW 997 "second straps: a copied [$what getName] lands at [$via_box xMin] [$via_box yMin], not $x0 $y0"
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
            utl::error FLW 998 "second straps: a new $name M7 strap at [expr {double($a) / $um}] um comes within 0.072 um of a $other strap"
          }
        }
      }
    }
    utl::info FLW 999 "second straps: $name gets [llength $added] M7 straps over the slices and $vias vias"
    if {![llength $added] || !$vias} {
      utl::error FLW 994 "second straps: nothing added to $name"
    }
  }
}
