# run through the flow's environment, as scripts/report_timing.tcl is, with
# RUN_SCRIPT=scripts/clock_power.tcl PME_STAGE=4_1_cts PME_STAGE_SDC=4_cts.sdc, once with
# CORNERS=slow for the arrivals and slews and once with CORNERS=typical for the power
source $::env(SCRIPTS_DIR)/load.tcl
foreach name [list $::env(PME_STAGE).odb $::env(PME_STAGE_SDC)] {
  if {![file exists $::env(RESULTS_DIR)/$name]} {
    utl::error FLW 974 "clock power: $::env(RESULTS_DIR)/$name is missing"
  }
}
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 975 "clock power: one corner a session, not $corner"
}
load_design $::env(PME_STAGE).odb $::env(PME_STAGE_SDC)
source $::env(PME_ROOT)/flow/clock.tcl

# the tree step's own estimate
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# clock buffers
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set buffers 0
set area 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { continue }
  set master [[$driver getInst] getMaster]
  if {![string match BUF* [$master getName]]} { continue }
  incr buffers
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
puts [format "clock buffers: %d, %.2f um2" $buffers $area]

if {$corner eq "slow"} {
  lassign [pme_clock_arrivals] low high earliest latest
  puts [format "flip-flop arrivals: %.1f to %.1f ps, 1st to 99th percentile %.1f to %.1f ps" \
    $earliest $latest $low $high]

  # flip-flop clock pins only, since the SRAMs' pins are not leaves
  set worst 0.0
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} { continue }
    set worst [tcl::mathfunc::max $worst [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
  }
  puts [format "worst flip-flop clock slew: %.1f ps" $worst]
}

# data nets at OpenSTA's default input activity, so only the clock group is compared
if {$corner eq "typical"} {
  set_power_activity -input -activity 0.1
  report_power -digits 4
}
