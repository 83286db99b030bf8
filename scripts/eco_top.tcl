# ECO on the routed top: the slew and load misses that appear only with the extracted
# parasitics, and hold at the input ports against flat timing's reference. repair_design
# resizes and buffers at a margin; a slice output that still drives a pin over its limit gets
# a buffer just outside its pin, and any other driver still over takes the SLVT flavor of its
# own cell. Paths from the slices' outputs and from the input ports get hold buffers. Only the changed cells are legalized, their nets are
# routed again, and the fill is put back. Run through the flow's environment in the variant
# that receives the result: make top-eco
#
#   PME_ECO_SOURCE   folder of the routed 6_final.odb, 6_final.spef and 6_final.sdc
#   PME_ECO_MARGIN   slew and load margin of repair_design, percent
#   PME_ECO_SLICE_HOLD  hold, ps, under which a path from a slice's output gets a buffer
#   PME_ECO_PORT_HOLD   hold, ps, to which paths from core_clk's input ports are repaired
#                       against the flat reference
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PME_ECO_SOURCE)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(PME_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(PME_ECO_SOURCE)/6_final.spef
}
set_propagated_clock [all_clocks]

proc pme_eco_state {label} {
  utl::info FLW 980 [format "eco %s: setup %.1f ps, hold %.1f ps, %d slew, %d load misses" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# pins over their slew limit, from the checker's own list
proc pme_eco_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc pme_eco_driver {pin_name} {
  set net [get_nets -of_objects [get_pins $pin_name]]
  return [get_pins -quiet -of_objects $net -filter "direction == output"]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
pme_eco_state before
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# resizing and buffering
repair_design -slew_margin $::env(PME_ECO_MARGIN) -cap_margin $::env(PME_ECO_MARGIN)
pme_eco_state "after repair_design"

# slice outputs
# the driver is inside the slice, so a buffer just outside the edge that holds its pin drives
# the long top wire in its place
set buffers 0
foreach name [pme_eco_slew_pins] {
  set driver [pme_eco_driver $name]
  if {[llength $driver] != 1 || [get_property [get_cells -of_objects $driver] ref_name] ne "pme_slice"} {
    continue
  }
  set driver_name [get_full_name $driver]
  set net [get_nets -of_objects $driver]
  set slice [$block findInst [file dirname $driver_name]]
  lassign [[$slice findITerm [file tail $driver_name]] getAvgXY] found px py
  set box [$slice getBBox]
  set step [expr {round(1.5 * $dbu)}]
  set best {}
  foreach {distance point} [list \
    [expr {abs($px - [$box xMin])}] [list [expr {[$box xMin] - $step}] $py] \
    [expr {abs($px - [$box xMax])}] [list [expr {[$box xMax] + $step}] $py] \
    [expr {abs($py - [$box yMin])}] [list $px [expr {[$box yMin] - $step}]] \
    [expr {abs($py - [$box yMax])}] [list $px [expr {[$box yMax] + $step}]]] {
    if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $point] }
  }
  lassign [lindex $best 1] bx by
  set loads [lmap pin [get_pins -of_objects $net -filter "direction == input"] { get_full_name $pin }]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_full_name $net] -load_pins $loads \
    -location [list [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}]] \
    -buffer_name slice_pin_buffer$buffers -net_name slice_pin_net$buffers
  utl::info FLW 981 "eco: a buffer beside $driver_name drives [join $loads { }]"
  incr buffers
}

# hold at the slices' outputs
# flat timing read 13 ps less hold on a path from a slice's output into the top's stage
# register than the slice's views give here (+11.4 ps here, -1.6 ps flat at
# g_stage[1].u_stage.top_ctx_req_tag[0] in the first clean run of release 1.2), so each
# endpoint of such paths under PME_ECO_SLICE_HOLD ps gets a hold buffer beside its pin,
# where its setup can afford it
set hold_buffers 0
set slice_outputs [get_pins -of_objects [get_cells -filter "ref_name == pme_slice" *] -filter "direction == output"]
set slice_hold [expr {$::env(PME_ECO_SLICE_HOLD) * 1e-12}]
set hold_ends [find_timing_paths -path_delay min -from $slice_outputs -scenes fast -group_path_count 10000 \
  -endpoint_path_count 1 -slack_max [sta::time_sta_ui $slice_hold]]
# the path ends do not outlive an edit of the netlist
set hold_pins [lmap end $hold_ends {list [get_full_name [get_property $end endpoint]] [get_property $end slack]}]
foreach item $hold_pins {
  lassign $item pin_name hold
  set pin [get_pins $pin_name]
  set setup_path [find_timing_paths -path_delay max -to $pin -scenes slow]
  set setup [get_property $setup_path slack]
  if {$setup eq "" || [sta::time_ui_sta $setup] < 60e-12} {
    utl::warn FLW 968 "eco: no hold buffer at $pin_name, setup [format %.1f $setup] ps"
    continue
  }
  # built in the database: insert_buffer with a single load pin crashed here
  set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]]
  lassign [$iterm getAvgXY] found px py
  set old_net [$iterm getNet]
  set buffer [odb::dbInst_create $block [odb::dbDatabase_findMaster [ord::get_db] HB1xp67_ASAP7_75t_L] \
    slice_hold_buffer$hold_buffers]
  set new_net [odb::dbNet_create $block slice_hold_net$hold_buffers]
  $iterm disconnect
  $iterm connect $new_net
  [$buffer findITerm A] connect $old_net
  [$buffer findITerm Y] connect $new_net
  $buffer setLocation $px $py
  utl::info FLW 969 "eco: hold buffer at $pin_name, hold [format %.1f $hold] ps, setup [format %.1f $setup] ps"
  incr hold_buffers
}
pme_eco_state "after $hold_buffers hold buffer(s) at slice outputs"

# hold at the input ports
# flat timing puts the ports' input delays at the mean clock arrival over every register of
# the block, and five registers in six are the slices'; this session sees only the top's
# registers, since a slice is one cell of its views, and at the fast corner the top's register
# tree reaches them later than the slices' trees reach theirs. So, for this repair alone, the
# min input delay of every port timed on core_clk moves by the flat mean arrival less the
# top's, at the fast corner: the flat mean counts each slice's registers at the arrival at its
# clock pin here plus their mean arrival from that pin, which the slice's abstract step wrote
# beside its views. repair_timing then mends each path from such a port, into a top register
# or a slice, that falls short of PME_ECO_PORT_HOLD ps, and the delays return to the
# constraints' own.
set port_hold_ports {}
foreach port [get_ports {in_tvalid in_tdata* in_tkeep* in_tlast in_tid* rpt_tready scan_in*}] {
  if {[get_name $port] ne "scan_in\[7\]"} { lappend port_hold_ports $port }
}
set chosen [array names ::clock_arrival::chosen core_clk,*]
if {[llength $chosen] != 1} {
  utl::error FLW 925 "eco: [llength $chosen] reference pins for core_clk's port delays, expected 1"
}
set reference [string range [lindex $chosen 0] [string length core_clk,] end]
lassign [::clock_arrival::measure core_clk] clock_name clock_pins clock_means
if {![dict exists $clock_means fast]} {
  utl::error FLW 926 "eco: no mean arrival of core_clk at the fast corner"
}
set top_mean [dict get $clock_means fast]
set top_count [dict size $clock_pins]
set file $::env(PME_SLICE_VIEWS)/pme_slice_fast_arrival.txt
set channel [open $file r]
set text [read $channel]
close $channel
if {![regexp -line {^core_clk (\d+) ([0-9.]+)$} $text -> slice_count slice_inner]} {
  utl::error FLW 928 "eco: no register count and mean arrival of core_clk in $file"
}
set sum [expr {$top_count * $top_mean}]
set count $top_count
foreach slice [get_cells -filter "ref_name == pme_slice" *] {
  set pin [get_pins [get_full_name $slice]/core_clk]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrival core_clk fast]} {
    utl::error FLW 927 "eco: no fast arrival of core_clk at [get_full_name $pin]"
  }
  set sum [expr {$sum + $slice_count * ([dict get $arrival core_clk fast] + $slice_inner * 1e-12)}]
  incr count $slice_count
}
set flat_mean [expr {$sum / $count}]
set port_shift [expr {min(0.0, $flat_mean - $top_mean)}]
set port_shift_ps [sta::time_sta_ui $port_shift]
utl::info FLW 929 [format "eco: fast mean arrival %.1f ps over %d registers with the slices', %.1f ps over the top's %d; %d ports' min input delay %.1f ps for hold repair, against %s" \
  [expr {$flat_mean * 1e12}] $count [expr {$top_mean * 1e12}] $top_count [llength $port_hold_ports] $port_shift_ps $reference]
set_input_delay -clock core_clk -reference_pin [get_pins $reference] -min $port_shift_ps $port_hold_ports
pme_eco_state "with the ports at the flat reference"
unset_dont_use [get_lib_cells $::env(PME_HOLD_BUFFERS)]
repair_timing -hold -hold_margin $::env(PME_ECO_PORT_HOLD) -setup_margin 10 -verbose
set_dont_use [get_lib_cells $::env(PME_HOLD_BUFFERS)]
set port_ends [find_timing_paths -path_delay min -from $port_hold_ports -scenes fast -group_path_count 1 -endpoint_path_count 1]
set port_hold [expr {[llength $port_ends] ? [get_property [lindex $port_ends 0] slack] : "none"}]
pme_eco_state "after hold repair at the ports, whose worst hold there is $port_hold ps"
set_input_delay -clock core_clk -reference_pin [get_pins $reference] -min 0 $port_hold_ports

# faster flavor
# the SLVT cell drives harder on the same footprint and pins
set swaps 0
foreach name [pme_eco_slew_pins] {
  set driver [pme_eco_driver $name]
  if {[llength $driver] != 1} { continue }
  set inst [get_cells -of_objects $driver]
  if {![regsub {_ASAP7_75t_[LR]$} [get_property $inst ref_name] {_ASAP7_75t_SL} faster]} { continue }
  set lib_cell [lindex [get_lib_cells -quiet */$faster] 0]
  if {$lib_cell eq ""} { continue }
  replace_cell $inst $lib_cell
  incr swaps
}
pme_eco_state "after $buffers slice pin buffer(s) and $swaps SLVT swap(s)"
foreach name [pme_eco_slew_pins] {
  utl::warn FLW 982 "eco: $name stays over its slew limit"
}

# new and changed cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}

# only the changed cells move in legalization; insert_buffer leaves new cells unplaced
foreach inst $changed {
  if {![dict exists $masters [$inst getName]]} { $inst setPlacementStatus PLACED }
}
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $changed $inst] >= 0} { continue }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# their nets lose their wires and are routed again
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} { continue }
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 983 "eco: [llength $changed] cell(s) new or changed, [dict size $nets] net(s) routed again"
global_route -end_incremental

# the same detailed routing as the flow's, with the slices' M6 tracks, which the database keeps
source $::env(PME_ROOT)/flow/hooks/top_pre_detail_route.tcl
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
# the router can stop on a pin of an untouched net that it finds without an access point
# (DRT-1231; u_context_table.g_request[3].u_buffer.entries[3][36]/SE in the first clean run of
# release 1.3, far from every changed cell), so such a net loses its wires too and routing is
# started again
set attempt 1
while {[dict size $nets]} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1 {*}$arguments
  } message]
  set messages [utl::teeStringEnd]
  if {!$failed} { break }
  set pins [lmap {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $messages] {set pin}]
  if {![llength $pins] || $attempt == 3} {
    utl::error FLW 937 "eco: detailed routing stopped in attempt $attempt: $message"
  }
  global_route -start_incremental
  foreach pin $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $pin]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 938 "eco: no net at $pin"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set nets [$net getName] $net
    utl::warn FLW 939 "eco: no access point at $pin, net [$net getName] routed again"
  }
  global_route -end_incremental
  incr attempt
}
if {[dict size $nets]} {
  set violations [detailed_route_num_drvs]
  if {$violations} {
    utl::error FLW 984 "eco: detailed routing left $violations violations"
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# the old extraction no longer holds for the new wires; the report step extracts again
estimate_parasitics -global_routing
pme_eco_state "after (global-route estimates)"
set list [open $::env(RESULTS_DIR)/eco_cells.csv w]
puts $list "instance,from,to"
foreach inst $changed {
  set name [$inst getName]
  set from [expr {[dict exists $masters $name] ? [dict get $masters $name] : ""}]
  puts $list "$name,$from,[[$inst getMaster] getName]"
}
close $list
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(PME_ECO_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
