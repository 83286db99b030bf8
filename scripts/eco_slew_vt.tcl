# ECO on a routed database: the driver of every pin over its slew limit with the extracted
# parasitics takes the SLVT flavor of its own cell, which drives harder on the same footprint,
# pins and metal, so no wire changes. A pin whose driver has no such flavor is reported. Run through the flow's environment in the variant that
# receives the result: make top-eco
#
#   PME_ECO_SOURCE   folder of the routed 6_final.odb and 6_final.spef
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
  utl::info FLW 985 [format "eco %s: setup %.1f ps, hold %.1f ps, %d slew misses" $label \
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

pme_eco_state before
set swapped [dict create]
for {set round 1} {$round <= 3} {incr round} {
  set pins [pme_eco_slew_pins]
  if {![llength $pins]} { break }
  set count 0
  foreach name $pins {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} { continue }
    set inst [get_cells -of_objects $driver]
    set cell_name [get_full_name $inst]
    if {[dict exists $swapped $cell_name]} { continue }
    set master [get_property $inst ref_name]
    if {![regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} faster]} { continue }
    set lib_cell [lindex [get_lib_cells -quiet */$faster] 0]
    if {$lib_cell eq ""} { continue }
    replace_cell $inst $lib_cell
    dict set swapped $cell_name $master
    incr count
  }
  pme_eco_state "round $round, [llength $pins] pin(s) over, $count driver(s) swapped"
  if {!$count} { break }
}
pme_eco_state after
# a miss whose driver has no faster flavor (a slice's output pin) is listed and left
foreach name [pme_eco_slew_pins] {
  utl::warn FLW 986 "eco: $name stays over its slew limit; its driver has no faster flavor here"
}
if {![dict size $swapped]} {
  utl::error FLW 988 "eco: no driver swapped"
}
if {[sta::worst_slack_cmd min] < 0 || [sta::worst_slack_cmd max] < 0} {
  utl::error FLW 987 "eco: the swaps left a timing miss"
}
set list [open $::env(RESULTS_DIR)/eco_swaps.csv w]
puts $list "instance,from"
dict for {name master} $swapped { puts $list "$name,$master" }
close $list
write_db $::env(RESULTS_DIR)/6_1_fill.odb
# the source variant keeps its constraints as 6_1_fill.sdc
file copy -force $::env(PME_ECO_SOURCE)/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
