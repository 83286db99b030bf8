# run in sta by read_views.py, which passes the files in VIEWS_* variables and the mode in SIGNOFF_MODE
if {[catch {

# the kit's timing-group warnings on output pins
suppress_msg 1212

set corners $::env(VIEWS_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(VIEWS_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}

read_verilog $::env(VIEWS_NETLIST)
link_design -no_black_boxes $::env(VIEWS_DESIGN)
puts "views: netlist linked, [llength [get_cells *]] instances"

# one extraction serves every corner, and a driver without parasitics must have no load
read_spef $::env(VIEWS_SPEF)
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unconnected 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "parasitics missing on $name"
  }
  set net [$pin net]
  if {$net ne "NULL" && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    error "parasitics missing on the net of $name"
  }
  incr unconnected
}
puts "views: parasitics on every connected driver of [llength [get_nets *]] nets, $unconnected drivers unconnected"

# the sdc as sign-off reads it, on the routed tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
puts "views: sdc read, clocks [lmap clock [all_clocks] {get_name $clock}]"

check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
foreach corner $corners {
  report_checks -path_delay max -corner $corner -format end -group_path_count 2
  report_checks -path_delay min -corner $corner -format end -group_path_count 2
  # a path found is freed by the next search, so its slack is read at once
  set slack {}
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack]
    if {![llength $paths]} {
      error "no timed path at $corner"
    }
    dict set slack $side [get_property [lindex $paths 0] slack]
  }
  puts "views: $corner worst setup slack [format %.1f [dict get $slack max]] ps, hold [format %.1f [dict get $slack min]] ps"
}

} error]} {
  puts "views: FAIL $error"
  exit 1
}
puts "views: PASS"
