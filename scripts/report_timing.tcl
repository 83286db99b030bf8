# run through the flow's environment: make slice-timing STAGE=4_cts STAGE_SDC=4_cts.sdc
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PME_STAGE).odb $::env(PME_STAGE_SDC)
estimate_parasitics -placement

# setup binds at the slow corner and hold at the fast one
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -digits 1
report_design_area

# paths to and from the slices, at the top
set slices [get_cells -quiet -filter "ref_name == pme_slice" *]
if {[llength $slices]} {
  set slice_inputs [get_pins -of_objects $slices -filter "direction == input"]
  set slice_outputs [get_pins -of_objects $slices -filter "direction == output"]
  report_checks -path_delay max -scenes slow -to $slice_inputs -digits 1
  report_checks -path_delay max -scenes slow -through $slice_outputs -digits 1
  report_checks -path_delay min -scenes fast -to $slice_inputs -digits 1
  report_checks -path_delay min -scenes fast -through $slice_outputs -digits 1
}
