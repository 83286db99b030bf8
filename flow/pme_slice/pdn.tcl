add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# the M6 straps are the slice's supply pins, where the top's M7 straps land
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 at half the M6 pitch keeps the rails' own drop within the slice's 0.6% share
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# srams
# their supply pins run along M4, so the core's M5 straps cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -halo {1.08 1.08 1.08 1.08} -default
# each SRAM is taken at 3 mW, which through the core's straps alone dropped 19 mV at the
# class maps, so they get dense M5 straps of their own, joined to M6 directly
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# row ends beside the macros
# a row that ends at a macro's halo is fed by its M1 and M2 rails from the first M5 strap
# inward, up to 2.6 um away, and the routed slice's largest drop (4.2 mV on VSS, 0.6%) sat at
# SRAM clock buffers in such an end. The procedure below, which the flow's POST_PDN_TCL hook
# (flow/hooks/slice_post_pdn.tcl) calls once pdngen has built the grid, gives each such end
# an M5 strap of each rail, with the via stacks down to the rails and up to the M6 straps
# copied from the nearest grid strap of the same rail, so that no rail is fed from one side.
#   reach_um   an end whose nearest strap of either rail is farther than this gets straps
#   inset_um   distance of the new straps from the row end
proc pme_pdn_row_end_straps {reach_um inset_um} {
  set block [ord::get_db_block]
  set um [[ord::get_db_tech] getDbUnitsPerMicron]
  set reach [expr {round($reach_um * $um)}]
  set inset [expr {round($inset_um * $um)}]
  set core [$block getCoreArea]

  # each rail's M5 straps, and the vias and fill shapes along them
  set straps [dict create VDD {} VSS {}]
  set others [dict create VDD {} VSS {}]
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
          dict lappend straps $name $shape
        } elseif {[$box isVia]} {
          dict lappend others $name [list via [$box getBlockVia] [$box getTechVia] [$box getViaXY] {*}$shape]
        } else {
          dict lappend others $name [list wire [$box getTechLayer] [$box getWireShapeType] {*}$shape]
        }
      }
    }
  }
  set width [expr {[lindex [dict get $straps VDD] 0 2] - [lindex [dict get $straps VDD] 0 0]}]
  # the grid's own order and spacing of the two rails in a pair
  set pitch 0
  foreach vss [dict get $straps VSS] {
    foreach vdd [dict get $straps VDD] {
      set gap [expr {[lindex $vdd 0] - [lindex $vss 0]}]
      if {$gap > 0 && $gap < 4 * $width} { set pitch $gap; break }
    }
    if {$pitch} { break }
  }
  if {!$pitch} { utl::error FLW 950 "pdn: no pair of M5 straps in the grid" }

  # row ends beside a macro, grouped over the rows that share them
  set ends [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > [$core xMin]} { dict lappend ends [list left [$box xMin]] [list [$box yMin] [$box yMax]] }
    if {[$box xMax] < [$core xMax]} { dict lappend ends [list right [$box xMax]] [list [$box yMin] [$box yMax]] }
  }
  set added 0
  set skipped 0
  dict for {end spans} $ends {
    lassign $end side x
    # for each row, the nearest grid strap of each rail that covers it; rows whose nearest
    # strap is farther than the reach, and that share their reference straps, form a group
    set groups {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      set reference {}
      set distance 0
      foreach name {VDD VSS} {
        set best ""
        foreach strap [dict get $straps $name] {
          lassign $strap a b c d
          if {$b > $y0 || $d < $y1} { continue }
          set gap [expr {$side eq "left" ? $a - $x : $x - $c}]
          if {$gap < 0} { continue }
          if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $strap] }
        }
        if {$best eq ""} { set reference {}; break }
        lappend reference [lindex $best 1]
        set distance [expr {max($distance, [lindex $best 0])}]
      }
      if {![llength $reference] || $distance <= $reach} { incr skipped; continue }
      if {[llength $groups] && [lindex $groups end 1] == $y0 && [lindex $groups end 2] eq $reference} {
        lset groups end 1 $y1
      } else {
        lappend groups [list $y0 $y1 $reference]
      }
    }
    foreach group $groups {
      lassign $group y0 y1 reference
      # the new pair in the grid's order, VSS first, its nearer side 'inset' from the row end
      if {$side eq "left"} {
        set first [expr {$x + $inset}]
      } else {
        set first [expr {$x - $inset - $pitch - $width}]
      }
      foreach name {VSS VDD} offset [list 0 $pitch] strap [list [lindex $reference 1] [lindex $reference 0]] {
        set net [$block findNet $name]
        set swire [odb::dbSWire_create $net ROUTED]
        set new_x0 [expr {$first + $offset}]
        lassign $strap a b c d
        set dx [expr {$new_x0 - $a}]
        odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M5] $new_x0 $y0 [expr {$new_x0 + $width}] $y1 STRIPE
        # the reference strap's vias and fill shapes within the rows, moved across
        foreach shape [dict get $others $name] {
          lassign [lrange $shape end-3 end] sx0 sy0 sx1 sy1
          if {$sx0 < $a || $sx1 > $c} { continue }
          set cy [expr {($sy0 + $sy1) / 2}]
          if {$cy < $y0 || $cy > $y1} { continue }
          if {[lindex $shape 0] eq "via"} {
            lassign $shape kind via tech_via origin
            lassign $origin vx vy
            odb::dbSBox_create $swire [expr {$via ne "NULL" ? $via : $tech_via}] [expr {$vx + $dx}] $vy STRIPE
          } else {
            lassign $shape kind layer type
            odb::dbSBox_create $swire $layer [expr {$sx0 + $dx}] $sy0 [expr {$sx1 + $dx}] $sy1 $type
          }
        }
      }
      incr added
    }
  }
  utl::info FLW 951 "pdn: M5 straps of both rails at $added row ends beside macros; $skipped rows end within [format %.2f $reach_um] um of a strap or have none to copy"
}
