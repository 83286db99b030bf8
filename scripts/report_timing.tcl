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
