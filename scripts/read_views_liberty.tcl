# run in sta by read_views.py, which passes the files in VIEWS_* variables
if {[catch {

read_liberty $::env(VIEWS_LIBERTY)
read_verilog $::env(VIEWS_SOCKET)
link_design -no_black_boxes views_socket

# every port of the netlist meets a pin of the view, and only the supplies are left over
set ports [get_ports *]
foreach port $ports {
  if {[get_pins -quiet u_block/[get_name $port]] eq ""} {
    error "the view has no pin [get_name $port]"
  }
}
foreach pin [get_pins u_block/*] {
  set name [get_property $pin lib_pin_name]
  if {[get_ports -quiet $name] eq "" && $name ni $::env(VIEWS_SUPPLIES)} {
    error "the netlist has no port $name"
  }
}

# one period for every clock pin of the view
set clock_pins [get_pins -filter "is_clock==1" u_block/*]
if {![llength $clock_pins]} {
  error "the view has no clock pin"
}
foreach pin $clock_pins {
  set name [get_property $pin lib_pin_name]
  create_clock -name $name -period 1000 [get_ports $name]
}
set clock [get_name [lindex [all_clocks] 0]]
set_input_delay 0 -clock $clock [all_inputs -no_clocks]
set_output_delay 0 -clock $clock [all_outputs]

set setup_ends [llength [find_timing_paths -path_delay max -group_path_count 100000]]
set hold_ends [llength [find_timing_paths -path_delay min -group_path_count 100000]]
if {!$setup_ends || !$hold_ends} {
  error "no timed path through the view"
}
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
puts "views: [llength $ports] pins as the netlist's ports, clocks [lmap pin $clock_pins {get_name $pin}]"
puts "views: $setup_ends endpoints with setup and $hold_ends with hold against the view's arcs"

} error]} {
  puts "views: FAIL $error"
  exit 1
}
puts "views: PASS"
