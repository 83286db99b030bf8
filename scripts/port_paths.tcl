# run by scripts/port_paths.py, one corner a session, on the top with its slices' views
proc stop {reason} {
  puts "PORTS stop $reason"
  exit 1
}

# liberty
set library_dir $::env(PORTS_PLATFORM)/lib/NLDM
set tag [dict get {slow SS fast FF} $::env(PORTS_CORNER)]
foreach vt {LVT SLVT} {
  foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                  OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                  SEQ_${vt}_${tag}_nldm_220123.lib] {
    read_liberty $library_dir/asap7sc7p5t_$name
  }
}
foreach name {fakeram7_2048x39 fakeregfile_64x64} {
  read_liberty $library_dir/$name.lib
}
read_liberty $::env(PORTS_SLICE_LIB)

# design
read_verilog $::env(PORTS_NETLIST)
link_design pme_top
read_spef $::env(PORTS_SPEF)
set ::clock_tree_built 1
source $::env(PORTS_SDC)
set_propagated_clock [all_clocks]

# paths from one input port
foreach port [split $::env(PORTS_FROM) ,] {
  set delay [expr {$::env(PORTS_CORNER) eq "slow" ? "max" : "min"}]
  puts "PORTS path $port $delay"
  report_checks -path_delay $delay -from [get_ports $port] -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1
  puts "PORTS path end"
}

# flip-flops at the ports: the first behind each data input and the last ahead of each output
proc net_of {pin} {
  set net [$pin net]
  if {$net eq "NULL" && [$pin is_top_level_port]} {
    set net [[$pin term] net]
  }
  return $net
}

proc flops_of {pins direction} {
  set found [dict create]
  set seen [dict create]
  set queue $pins
  while {[llength $queue]} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [net_of $pin]
    if {$net eq "NULL"} continue
    set side [expr {$direction eq "forward" ? "input" : "output"}]
    foreach next [get_pins -quiet -of_objects $net -filter "direction == $side"] {
      set cell [$next instance]
      set name [get_full_name $cell]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      set master [get_property $cell ref_name]
      if {$master eq "pme_slice" || [string match fake* $master]} continue
      if {[regexp {^(DFF|SDF)} $master]} {
        dict set found $name [get_pins $name/CLK]
        continue
      }
      set turn [expr {$direction eq "forward" ? "output" : "input"}]
      lappend queue {*}[get_pins -quiet -of_objects $cell -filter "direction == $turn"]
    }
  }
  return $found
}

set data_inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {[regexp {^(scan_|test_mode|core_rst_n|apb_rst_n)} $name]} continue
  lappend data_inputs [sta::get_port_pin $port]
}
set data_outputs {}
foreach port [all_outputs] {
  if {[regexp {^scan_} [get_full_name $port]]} continue
  lappend data_outputs [sta::get_port_pin $port]
}
set port_flops [dict merge [flops_of $data_inputs forward] [flops_of $data_outputs backward]]
if {![dict size $port_flops]} { stop "no flip-flop found at the ports" }

# every flip-flop of the top's own clock core_clk
set count 0
set sum 0.0
foreach pin [all_registers -clock_pins -clock core_clk] {
  set cell [$pin instance]
  set master [get_property $cell ref_name]
  if {$master eq "pme_slice" || [string match fake* $master] || [string match ICG* $master]} continue
  set late [get_property $pin arrival_max_rise]
  set sum [expr {$sum + $late}]
  incr count
}
if {!$count} { stop "no core_clk flip-flop" }
set mean [expr {$sum / $count}]
puts [format "PORTS mean %.1f over %d flip-flops" $mean $count]
dict for {name pin} $port_flops {
  set clocks [get_property $pin clocks]
  if {[lsearch -exact [lmap clock $clocks {get_name $clock}] core_clk] < 0} continue
  puts [format "PORTS register %s %.1f %s" $name [get_property $pin arrival_max_rise] \
    [get_full_name [[lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0] instance]]]
}

# clock paths of chosen registers
if {$::env(PORTS_CLOCKS) ne ""} {
  foreach name [split $::env(PORTS_CLOCKS) ,] {
    puts "PORTS clock $name"
    report_checks -path_delay max -to [get_pins $name/D] -format full_clock_expanded -fields {fanout cap slew} -digits 1
    puts "PORTS clock end"
  }
}
puts "PORTS done"
