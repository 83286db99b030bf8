# ECO on a routed database: slew and load misses that appear only with the extracted
# parasitics are repaired by the flow's repair_design (upsizing and buffering), the new and
# resized cells are legalized while every other cell stays where it is, their nets are
# routed again, and the fill is put back. Run through the flow's environment in the variant
# that receives the result: make top-eco
#
#   PME_ECO_SOURCE   folder of the routed 6_final.odb and 6_final.spef
#   PME_ECO_MARGIN   slew and load margin of the repair, percent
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

set block [ord::get_db_block]
pme_eco_state before
set hold_before [sta::worst_slack_cmd min]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(PME_ECO_MARGIN) -cap_margin $::env(PME_ECO_MARGIN)

# new and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
if {![llength $changed]} {
  utl::error FLW 981 "eco: repair_design changed no cell"
}

# only the changed cells move in legalization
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
utl::info FLW 982 "eco: [llength $changed] cell(s) new or resized, [dict size $nets] net(s) routed again"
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
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1 {*}$arguments
set violations [detailed_route_num_drvs]
if {$violations} {
  utl::error FLW 983 "eco: detailed routing left $violations violations"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# the extracted parasitics of the old wires no longer hold for the new ones, so the state after
# the ECO is read with global-route estimates for the rerouted nets only in the report step
estimate_parasitics -global_routing
pme_eco_state "after (global-route estimates)"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(PME_ECO_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
