# run through the flow's environment at one corner: make top-sram-arrivals
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 976 "SRAM arrivals: one corner a session, not $corner"
}
set database $::env(PME_ARRIVAL_DB)
if {![file exists $database]} {
  utl::error FLW 977 "SRAM arrivals: $database is missing"
}
read_db $database
set ::clock_tree_built 1
read_sdc $::env(PME_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# extracted parasitics where given, else the placement estimate that the tree step repairs to
if {$::env(PME_ARRIVAL_SPEF) ne ""} {
  if {![file exists $::env(PME_ARRIVAL_SPEF)]} {
    utl::error FLW 978 "SRAM arrivals: $::env(PME_ARRIVAL_SPEF) is missing"
  }
  read_spef $::env(PME_ARRIVAL_SPEF)
} else {
  set_wire_rc -clock -layer M7
  estimate_parasitics -placement
}
sta::worst_slack_cmd min
sta::worst_slack_cmd max

proc early_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set early ""
  set paths [$vertex path_iterator rise min]
  while {[$paths has_next]} {
    set path [$paths next]
    if {$early eq "" || [$path arrival] < $early} { set early [$path arrival] }
  }
  $paths finish
  return $early
}

proc late_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set late ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {$late eq "" || [$path arrival] > $late} { set late [$path arrival] }
  }
  $paths finish
  return $late
}

# each SRAM's clock pins, and the earliest flip-flop that launches a worst hold path into it
set out [open $::env(PME_ARRIVAL_OUT) w]
puts $out "sram,clock_pin,clock_late_ps,launch_flop,launch_early_ps"
set count 0
foreach master $::env(PME_SRAMS) {
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    set inputs [get_pins -of_objects $cell -filter "direction == input && is_clock == 0"]
    set earliest ""
    set earliest_name ""
    # the launch of each data pin's worst hold path
    foreach path [find_timing_paths -path_delay min -to $inputs -group_path_count [llength $inputs] -endpoint_path_count 1] {
      set start [get_pins -of_objects [get_cells -of_objects [get_property $path startpoint]] -filter "is_clock"]
      if {[llength $start] != 1} { continue }
      set arrival [early_arrival $start]
      if {$arrival eq ""} { continue }
      if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
        set earliest_name [get_full_name $start]
      }
    }
    foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
      set arrival [late_arrival $pin]
      if {$arrival eq "" || $earliest eq ""} {
        utl::error FLW 979 "SRAM arrivals: [get_full_name $pin] or its launching flip-flops are untimed"
      }
      puts $out [format "%s,%s,%.2f,%s,%.2f" [get_full_name $cell] [get_full_name $pin] \
        [expr {$arrival * 1e12}] $earliest_name [expr {$earliest * 1e12}]]
      incr count
    }
  }
}
close $out
if {$count == 0} {
  utl::error FLW 985 "SRAM arrivals: no SRAM clock pin found"
}
utl::info FLW 986 "SRAM arrivals: $count clock pins written to $::env(PME_ARRIVAL_OUT)"
