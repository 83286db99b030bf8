# times in ps, loads in fF

# core clock from the tester
create_clock -name core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# test controls
# the tester holds test_mode high, which bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# scan_en stays high for the whole shift
set_case_analysis 1 [get_ports scan_en]

# port loads and drivers
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the sram views are typical only
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram_32x46 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# scan ports
# chains pass the top unregistered, so the slice takes 2.5 ns of the period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max 2500 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 2500 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# other ports
set other_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_in* [get_name $port]]} { lappend other_inputs $port }
}
set other_outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_name $port]]} { lappend other_outputs $port }
}
set_input_delay {*}$outside -max 250 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max 250 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs
