# run by scripts/hold_cells.py, one level a session, at the fast corner
proc stop {reason} {
  puts "HOLD stop $reason"
  exit 1
}

# liberty
set library_dir $::env(HOLD_PLATFORM)/lib/NLDM
foreach vt {LVT SLVT} {
  foreach name [list AO_${vt}_FF_nldm_211120.lib.gz INVBUF_${vt}_FF_nldm_220122.lib.gz \
                  OA_${vt}_FF_nldm_211120.lib.gz SIMPLE_${vt}_FF_nldm_211120.lib.gz \
                  SEQ_${vt}_FF_nldm_220123.lib] {
    read_liberty $library_dir/asap7sc7p5t_$name
  }
}
foreach name {fakeram_256x64 fakeram7_256x32 fakeram_32x46 fakeregfile_128x64 fakeram7_2048x39 fakeregfile_64x64} {
  read_liberty $library_dir/$name.lib
}
if {$::env(HOLD_SLICE_LIB) ne ""} {
  read_liberty $::env(HOLD_SLICE_LIB)
}

# design
read_db $::env(HOLD_ODB)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
if {$::env(HOLD_SPEF) eq "placement"} {
  estimate_parasitics -placement
  puts "HOLD parasitics placement estimate"
} else {
  read_spef $::env(HOLD_SPEF)
  puts "HOLD parasitics $::env(HOLD_SPEF)"
}
set_propagated_clock [all_clocks]

# sample paths only
if {[info exists ::env(HOLD_SAMPLES)]} {
  foreach name [split $::env(HOLD_SAMPLES) ,] {
    puts "HOLD sample $name"
    report_checks -path_delay min -to [get_pins $name] -format full_clock_expanded -fields {slew cap} -digits 1
    puts "HOLD sample end"
  }
  puts "HOLD done"
  exit
}

# hold buffers by name, as the repair names them
set holds [dict create]
set other_masters 0
set cell_count 0
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  if {![regexp {^(TAPCELL|FILLER|DECAP)} [get_property $inst ref_name]]} {
    incr cell_count
  }
  if {![regexp {(^|/)hold[0-9]+$} $name]} continue
  set master [get_property $inst ref_name]
  if {[string match BUF* $master]} {
    dict set holds $name $inst
  } else {
    incr other_masters
    puts "HOLD named $name $master"
  }
}
puts "HOLD buffers [dict size $holds] named_other $other_masters cells $cell_count"
if {![dict size $holds]} { stop "no hold buffer found in $::env(HOLD_ODB)" }

proc is_hold {name} {
  return [dict exists $::holds $name]
}

# timing endpoints in a cell's fanout cone: flip-flop and macro inputs, and output ports
proc cone_endpoints {start} {
  set found [dict create]
  set seen [dict create]
  set queue [list $start]
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      foreach port [get_ports -quiet -of_objects $net] {
        dict set found [get_full_name $port] $port
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [$load instance]
        set master [[sta::sta_to_db_inst $cell] getMaster]
        if {[$master isBlock] || [$master isSequential]} {
          dict set found [get_full_name $load] $load
        } elseif {![dict exists $seen [get_full_name $cell]]} {
          dict set seen [get_full_name $cell] 1
          lappend queue $cell
        }
      }
    }
  }
  return $found
}

set candidates [dict create]
dict for {name inst} $holds {
  set candidates [dict merge $candidates [cone_endpoints $inst]]
}
puts "HOLD cone_endpoints [dict size $candidates]"

# clock leaf: the cell that drives a clock pin's net
proc leaf_of {pin} {
  set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    set ports [get_ports -quiet -of_objects [get_nets -quiet -of_objects $pin]]
    if {[llength $ports]} { return "port:[get_full_name [lindex $ports 0]]" }
    return "none"
  }
  return [get_full_name [[lindex $drivers 0] instance]]
}

proc clock_pin_of {inst} {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin is_clock] && [get_property $pin direction] eq "input"} { return $pin }
  }
  return ""
}

# worst hold path to every endpoint in a cone
set pins [dict values $candidates]
set ends [find_timing_paths -path_delay min -to $pins -endpoint_path_count 1 -group_path_count [llength $pins] \
  -unique_paths_to_endpoint]
puts "HOLD paths [llength $ends]"

# everything is read from the path ends first, because a later arrival query frees them
set rows {}
foreach end $ends {
  set endpoint [$end pin]
  set end_name [get_full_name $endpoint]

  # a path delay or output delay has no capture flip-flop
  if {[$end is_unconstrained] || [$end is_path_delay] || [$end is_output_delay] || ![$end is_check]} {
    puts "HOLD unchecked $end_name"
    continue
  }
  set start [get_property $end startpoint]

  # hold buffers on the path and their delay
  set buffers {}
  set buffer_delay 0.0
  set previous ""
  set first ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![$pin is_top_level_port]} {
      set inst_name [get_full_name [$pin instance]]
      if {[is_hold $inst_name] && [get_property $pin direction] eq "output" && $previous ne ""} {
        set buffer_delay [expr {$buffer_delay + $arrival - $previous}]
        lappend buffers $inst_name
      }
    }
    if {$first eq ""} { set first $arrival }
    set previous $arrival
  }
  lappend rows [list $endpoint $start [expr {[$end slack] * 1e12}] [expr {[$end margin] * 1e12}] \
    [expr {[$end data_required_time] * 1e12}] $buffer_delay $buffers $first]
}

set owner [dict create]
foreach row $rows {
  lassign $row endpoint start slack margin required buffer_delay buffers first
  set end_name [get_full_name $endpoint]
  set start_name [get_full_name $start]
  set start_master [expr {[$start is_top_level_port] ? "port" : [get_property [$start instance] ref_name]}]
  set master [expr {[$endpoint is_top_level_port] ? "port" : [get_property [$endpoint instance] ref_name]}]

  # launch and capture leaves
  # a port launches at its input delay
  set launch_latency $first
  if {[$start is_top_level_port]} {
    set launch "port:$start_name"
  } else {
    set clock_pin [clock_pin_of [$start instance]]
    set launch [expr {$clock_pin eq "" ? "none" : [leaf_of $clock_pin]}]
    if {$clock_pin ne ""} {
      set launch_latency [get_property $clock_pin arrival_min_rise]
    }
  }
  set capture "none"
  if {![$endpoint is_top_level_port]} {
    set capture_pin [clock_pin_of [$endpoint instance]]
    if {$capture_pin ne ""} {
      set capture [leaf_of $capture_pin]
    }
  }

  puts [format "HOLD endpoint %s %s %s %s %.2f %.2f %.2f %.2f %.2f %d %s %s" $end_name $master $start_name $start_master \
    $slack $margin $launch_latency $required $buffer_delay [llength $buffers] $launch $capture]
  foreach buffer $buffers {
    if {![dict exists $owner $buffer] || [lindex [dict get $owner $buffer] 1] > $slack} {
      dict set owner $buffer [list $end_name $slack]
    }
  }
}

# buffers on no endpoint's worst path keep their cone
dict for {name inst} $holds {
  set master [get_property $inst ref_name]
  if {[dict exists $owner $name]} {
    puts "HOLD buffer $name $master path [lindex [dict get $owner $name] 0]"
  } else {
    puts "HOLD buffer $name $master cone [join [dict keys [cone_endpoints $inst]] ,]"
  }
}

puts "HOLD done"
