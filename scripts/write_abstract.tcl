# run through the flow's environment, one corner a session: make slice-abstract
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(PME_STAGE).odb

# with several corners loaded, every view gets the slow corner's clock-to-output
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 948 "write one corner a session, not $corner"
}

# constraints from the source, where PME_VIEW leaves the clock port undriven
set tree_built [expr {[string index $::env(PME_STAGE) 0] >= 4}]
if {$tree_built} {
  set ::clock_tree_built 1
}
set ::env(PME_VIEW) 1
read_sdc $::env(PME_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
# a routed database has its extracted parasitics beside it
set spef $::env(RESULTS_DIR)/$::env(PME_STAGE).spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(PME_VIEWS)
write_timing_model -scene $corner $::env(PME_VIEWS)/$::env(DESIGN_NAME)_$corner.lib

# the registers' count and mean clock arrival from the clock port, by the measure with which
# the constraints place the ports' delays; the view gives only the earliest and latest arrival,
# and the top's ECO needs the mean to find where flat timing places its ports' delays
if {$tree_built} {
  lassign [::clock_arrival::measure core_clk] clock_name clock_pins clock_means
  if {![dict exists $clock_means $corner]} {
    utl::error FLW 949 "no mean arrival of core_clk at the $corner corner"
  }
  set arrival [open $::env(PME_VIEWS)/$::env(DESIGN_NAME)_${corner}_arrival.txt w]
  puts $arrival "# written by scripts/write_abstract.tcl: clock, registers, mean arrival (ps) from the clock port at the $corner corner"
  puts $arrival [format "core_clk %d %.2f" [dict size $clock_pins] [expr {[dict get $clock_means $corner] * 1e12}]]
  close $arrival
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(PME_VIEWS)/$::env(DESIGN_NAME).lef
}
