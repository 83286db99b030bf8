# run through the flow's environment with one corner loaded: make views
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(PME_STAGE).odb

set design $::env(DESIGN_NAME)
file mkdir $::env(PME_VIEWS)

# logical netlist, as the flow writes its final one
write_verilog -remove_cells [find_physical_only_masters] $::env(PME_VIEWS)/$design.v

# physical netlist with fill, tap and decap cells and their supplies
write_verilog -include_pwr_gnd $::env(PME_VIEWS)/${design}_physical.v
