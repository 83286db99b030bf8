# ECO on a routed database: cells on setup paths under a margin take the SLVT flavor of
# their own cell. The flavors share footprint, pins and metal, so the routing stands and
# only the GDS is written again. Run through the flow's environment in the variant that
# receives the result: make slice-eco
#
#   PME_ECO_SOURCE   folder of the routed 6_final.odb and 6_final.spef
#   PME_ECO_SETUP    setup margin at the slow corner, ps
#   PME_ECO_HOLD     least hold slack at the fast corner that the swaps may leave, ps
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PME_ECO_SOURCE)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(PME_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
# one set of extraction rules serves both corners
foreach corner {slow fast} {
  read_spef -corner $corner $::env(PME_ECO_SOURCE)/6_final.spef
}
set_propagated_clock [all_clocks]

# margins in seconds, as worst_slack_cmd gives them; find_timing_paths takes the libraries' ps,
# and given seconds it searched below zero only
set setup_margin [expr {$::env(PME_ECO_SETUP) * 1e-12}]
set hold_floor [expr {$::env(PME_ECO_HOLD) * 1e-12}]

proc pme_eco_slvt {master} {
  if {![regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} faster]} { return "" }
  if {[get_lib_cells -quiet */$faster] eq ""} { return "" }
  return $faster
}

# the clock network is left as built: a path's pins include its clock's buffers, and a
# faster root buffer would move every register of the block
proc pme_eco_on_clock {inst} {
  set db_inst [sta::sta_to_db_inst $inst]
  # a port's pins belong to the block itself, which has no cell to swap
  if {$db_inst eq "NULL"} { return 1 }
  foreach iterm [$db_inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc pme_eco_report {label} {
  utl::info FLW 960 [format "eco %s: setup %.1f ps (slow), hold %.1f ps (fast)" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

pme_eco_report before
set hold_before [sta::worst_slack_cmd min]
set swapped {}
for {set round 1} {$round <= 10} {incr round} {
  set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max [sta::time_sta_ui $setup_margin]]
  if {![llength $ends]} { break }
  set count 0
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set inst [$pin instance]
      set name [get_full_name $inst]
      if {[dict exists $swapped $name] || [pme_eco_on_clock $inst]} { continue }
      set master [get_property $inst ref_name]
      set faster [pme_eco_slvt $master]
      if {$faster eq ""} { continue }
      replace_cell $inst [lindex [get_lib_cells */$faster] 0]
      dict set swapped $name $master
      incr count
    }
  }
  pme_eco_report "round $round, [llength $ends] endpoint(s) under the margin, $count cell(s) swapped"
  if {$count == 0} { break }
}

# swaps that the fast corner's hold cannot afford are taken back, path by path
set hold_limit [expr {min($hold_floor, $hold_before)}]
for {set round 1} {$round <= 10} {incr round} {
  set ends [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max [sta::time_sta_ui $hold_limit]]
  if {![llength $ends]} { break }
  set count 0
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set inst [$pin instance]
      set name [get_full_name $inst]
      if {![dict exists $swapped $name]} { continue }
      replace_cell $inst [lindex [get_lib_cells */[dict get $swapped $name]] 0]
      dict unset swapped $name
      incr count
    }
  }
  pme_eco_report "hold round $round, $count swap(s) taken back"
  if {$count == 0} { break }
}

pme_eco_report after
set setup_after [sta::worst_slack_cmd max]
set hold_after [sta::worst_slack_cmd min]
utl::info FLW 961 "eco: [dict size $swapped] cell(s) now SLVT"
if {$setup_after < $setup_margin} {
  utl::error FLW 962 [format "eco: setup still %.1f ps under the margin of %s ps" \
    [expr {($setup_after - $setup_margin) * 1e12}] $::env(PME_ECO_SETUP)]
}
if {$hold_after < $hold_limit} {
  utl::error FLW 963 [format "eco: hold at %.1f ps, under %.1f ps" [expr {$hold_after * 1e12}] \
    [expr {$hold_limit * 1e12}]]
}
set list [open $::env(RESULTS_DIR)/eco_swaps.csv w]
puts $list "instance,from,to"
dict for {name master} $swapped {
  puts $list "$name,$master,[pme_eco_slvt $master]"
}
close $list
report_checks -path_delay max -scenes slow -digits 1
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(PME_ECO_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
