# ECO on a routed database: buffers beside the slices' pins.
#
# Clock: each trunk tap drives a mirrored pair of slices over about 105 um of M4 in the 1.08 um
# channel between them, and the pair's four first clock buffers sat at the end of that wire.
# The wire's early and late delays (5% derates) then lay past the last point that launch and
# capture share, so flat timing charged them to every path inside a slice, and the slices'
# clock pins saw 280 ps of slew at FF. A buffer between the two pins now ends the long wire,
# which becomes common to both slices, and drives the pins over about a micron.
#
# Data: a top pin over its slew limit whose driver is a slice's output pin gets a buffer just
# outside that pin, which then drives the long wire in the slice's place.
#
# The new cells are legalized while every other cell stays where it is, the nets that they
# touch are routed again, and the fill is put back. Run through the flow's environment in the
# variant that receives the result: make top-eco
#
#   PME_ECO_SOURCE       folder of the routed 6_final.odb, 6_final.spef and 6_1_fill.sdc
#   PME_ECO_CLOCK_DELAY  cells of the delay chain ahead of each pair's buffer, from the tap's side
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PME_ECO_SOURCE)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(PME_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(PME_ECO_SOURCE)/6_final.spef
}
set_propagated_clock [all_clocks]

proc pme_eco_state {label} {
  utl::info FLW 990 [format "eco %s: setup %.1f ps, hold %.1f ps, %d slew misses" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [sta::max_slew_violation_count]]
}

# pins over their slew limit, from the checker's own list
proc pme_eco_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
pme_eco_state before

proc pme_iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    utl::error FLW 991 "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no pin shape"
  }
  return [list $x $y]
}

set added {}
set touched [dict create]
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
remove_fillers
global_route -start_incremental

# the newest cell, found by difference, since insert_buffer may number the name that it was given
proc pme_new_inst {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::pme_known [$inst getName]]} {
      lappend found [$inst getName]
      dict set ::pme_known [$inst getName] 1
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 999 "eco: [llength $found] new cells after one insertion"
  }
  return [lindex $found 0]
}
set ::pme_known $before

# clock: one buffer for each net that ends on slices' clock pins only, behind a short chain of
# delay buffers beside it (PME_ECO_CLOCK_DELAY), which sets the slices' clock back by the time
# that the lighter channel wire and the sharper edge at the pins would otherwise take off
set pair_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  set loads {}
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    if {[[[$iterm getInst] getMaster] getName] eq "pme_slice" && [[$iterm getMTerm] getName] eq "core_clk"} {
      lappend loads $iterm
    } else {
      incr others
    }
  }
  if {[llength $loads] == 2 && !$others} { lappend pair_nets [list $net $loads] }
}
set pair 0
foreach item $pair_nets {
  lassign $item net loads
  lassign [pme_iterm_xy [lindex $loads 0]] x0 y0
  lassign [pme_iterm_xy [lindex $loads 1]] x1 y1
  set x [expr {($x0 + $x1) / 2.0 / $dbu}]
  set y [expr {($y0 + $y1) / 2.0 / $dbu}]
  set pins [lmap iterm $loads { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [$net getName] -load_pins $pins \
    -location [list $x $y] -buffer_name clock_slice_pair$pair -net_name core_clk_slice_pair$pair
  set name [pme_new_inst]
  utl::info FLW 992 "eco: $name at ([format %.2f $x], [format %.2f $y]) drives [join $pins { }]"
  set load $name
  set stage 0
  foreach cell $::env(PME_ECO_CLOCK_DELAY) {
    set x [expr {$x + 1.0}]
    insert_buffer -buffer_cell $cell -net [$net getName] -load_pins [list $load/A] \
      -location [list $x $y] -buffer_name clock_slice_delay${pair}_$stage \
      -net_name core_clk_slice_delay${pair}_$stage
    set load [pme_new_inst]
    utl::info FLW 992 "eco: $load ($cell) drives $name's chain"
    incr stage
  }
  dict set touched [$net getName] 1
  incr pair
}
if {$pair != 2} {
  utl::error FLW 993 "eco: $pair nets end on two slices' clock pins, not 2"
}

# data: slice output pins that drive a top pin over its slew limit
set data 0
foreach name [pme_eco_slew_pins] {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1 || [get_property [get_cells -of_objects $driver] ref_name] ne "pme_slice"} { continue }
  set driver_name [get_full_name $driver]
  if {[dict exists $touched [get_full_name $net]]} { continue }
  set slice [$block findInst [file dirname $driver_name]]
  set iterm [$slice findITerm [file tail $driver_name]]
  lassign [pme_iterm_xy $iterm] px py
  set box [$slice getBBox]
  # just outside the edge that holds the pin
  set step [expr {round(1.5 * $dbu)}]
  set edges [list \
    [expr {abs($px - [$box xMin])}] [list [expr {[$box xMin] - $step}] $py] \
    [expr {abs($px - [$box xMax])}] [list [expr {[$box xMax] + $step}] $py] \
    [expr {abs($py - [$box yMin])}] [list $px [expr {[$box yMin] - $step}]] \
    [expr {abs($py - [$box yMax])}] [list $px [expr {[$box yMax] + $step}]]]
  set best {}
  foreach {distance point} $edges {
    if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $point] }
  }
  lassign [lindex $best 1] bx by
  set loads [lmap p [get_pins -of_objects $net -filter "direction == input"] { get_full_name $p }]
  set buffer slice_pin_buffer$data
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_full_name $net] -load_pins $loads \
    -location [list [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}]] \
    -buffer_name $buffer -net_name slice_pin_net$data
  pme_new_inst
  utl::info FLW 994 "eco: $buffer beside $driver_name drives [join $loads { }]"
  dict set touched [get_full_name $net] 1
  incr data
}
pme_eco_state "after insertion (old parasitics on the changed nets)"
# insert_buffer may number the names that it was given, so the new cells are found by difference
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { lappend added [$inst getName] }
}
set expected [expr {$pair * (1 + [llength $::env(PME_ECO_CLOCK_DELAY)]) + $data}]
if {[llength $added] != $expected} {
  utl::error FLW 998 "eco: [llength $added] new cells for $expected insertions"
}

# only the new cells move in legalization; insert_buffer leaves them unplaced at their location
foreach name $added {
  [$block findInst $name] setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added [$inst getName]] >= 0} { continue }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
foreach name $added {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  utl::info FLW 995 "eco: $name placed at ([format %.2f [expr {$x / double($dbu)}]], [format %.2f [expr {$y / double($dbu)}]])"
}

# the nets of the new cells lose their wires and are routed again
set nets [dict create]
foreach name $added {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} { continue }
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 996 "eco: [llength $added] cell(s) added, [dict size $nets] net(s) routed again"
global_route -end_incremental

# the same detailed routing as the flow's, with the slices' M6 tracks, which the database keeps
source $::env(PME_ROOT)/flow/hooks/top_pre_detail_route.tcl
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1 {*}$arguments
set violations [detailed_route_num_drvs]
if {$violations} {
  utl::error FLW 997 "eco: detailed routing left $violations violations"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

estimate_parasitics -global_routing
pme_eco_state "after (global-route estimates)"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(PME_ECO_SOURCE)/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
