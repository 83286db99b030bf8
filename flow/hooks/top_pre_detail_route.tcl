# Tracks for the slices' west pins on M6
#
# M6 admits wires only on its tracks (RIGHTWAYONGRIDONLY) and only rectangles (RECTONLY). The
# slices stand on a 2.16 um grid that puts their M4 pins on the top's M4 tracks in both
# orientations, but the M6 pitch (0.064 um) does not divide 2.16 um, and the slice's height
# (102.6 um) puts a mirrored slice's M6 pins 0.024 um off the tracks of an unmirrored one, so no
# placement serves both layers. Off its tracks, each of the 251 M6 pins of every slice left
# about 15 shapes that were not rectangles, a short with the slice's obstruction, and shorts
# of the vias from M7 that reached it (8,632 violations after two passes of detailed routing).
# Each slice's M6 pins therefore get a track pattern of their own at the same pitch, added to
# the platform's, before detailed routing.

set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M6]
set grid [$block findTrackGrid $layer]
if {$grid eq "NULL"} {
  utl::error FLW 970 "tracks: M6 has no track grid"
}
set pitch [lindex [$grid getGridPatternY 0] 2]
set count [lindex [$grid getGridPatternY 0] 1]
set offsets {}
for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
  lappend offsets [expr {[lindex [$grid getGridPatternY $i] 0] % $pitch}]
}

set pins 0
set added {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} { continue }
    set on_m6 0
    set shapes 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        incr shapes
        if {[$box getTechLayer] eq $layer} { set on_m6 1 }
      }
    }
    if {!$on_m6} { continue }
    # a signal pin here is one rectangle, so the pin's box in the top is that rectangle
    if {$shapes != 1} {
      utl::error FLW 973 "tracks: [$inst getName]/[[$iterm getMTerm] getName] has $shapes shapes"
    }
    set box [$iterm getBBox]
    set offset [expr {(([$box yMin] + [$box yMax]) / 2) % $pitch}]
    incr pins
    if {[lsearch -exact $offsets $offset] < 0} {
      lappend offsets $offset
      lappend added $offset
      $grid addGridPatternY $offset $count $pitch
    }
  }
}
if {!$pins} {
  utl::error FLW 971 "tracks: no M6 signal pin on a hardened block"
}
utl::info FLW 972 "tracks: $pins M6 block pins; M6 track patterns added at offsets {$added} (dbu, pitch $pitch)"
