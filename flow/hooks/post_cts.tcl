source $::env(PME_ROOT)/flow/clock.tcl
pme_clock_attach_macros
# flip-flops more than 40 um from their leaf's buffer go to a nearer leaf (flow/clock.tcl),
# before the leaves are sized and again after a split
pme_clock_reattach_strays 40
set_propagated_clock [all_clocks]
# sign-off allows 60 ps of clock slew at the typical corner, about 66 ps at the slow one
# once routed; the placement estimate read up to 20 ps less than the routed slice
pme_clock_upsize_leaves 45
pme_clock_reattach_strays 40
pme_clock_size_sram_gates 45
# the earliest leaf and the latest SRAMs brought within the flip-flops' spread (flow/clock.tcl);
# the top's flip-flops are few and its trunk is balanced to the slices' views in its own step
if {[info exists ::env(PME_CLOCK_BALANCE)] && $::env(PME_CLOCK_BALANCE)} {
  pme_clock_balance 10
}

# port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(PME_SDC)

# sram inputs at the top
# an SRAM's gate hangs one level above the leaves, where the routed wire to the SRAM's own
# buffer that stood there before made its clock later than the estimate and left 0.9 ps of hold
# at the context table's data pins, so repair works to a larger hold uncertainty at the SRAMs'
# clock pins; a pin's value replaces the clock's
if {[info exists ::env(PME_SRAM_HOLD_UNCERTAINTY)]} {
  set sram_clock_pins {}
  foreach master $::env(PME_SRAMS) {
    foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
      lappend sram_clock_pins {*}[get_pins -quiet -of_objects $cell -filter "name =~ *clk"]
    }
  }
  if {![llength $sram_clock_pins]} {
    utl::error FLW 936 "clock: no SRAM clock pin for the hold uncertainty"
  }
  set_clock_uncertainty -hold $::env(PME_SRAM_HOLD_UNCERTAINTY) $sram_clock_pins
  utl::info FLW 935 "clock: hold uncertainty $::env(PME_SRAM_HOLD_UNCERTAINTY) ps at [llength $sram_clock_pins] SRAM clock pins"
}

# scan chains
# stitched again down the built tree, so that most hops share a leaf and the rest mostly join
# leaves of one parent, later to earlier; its long hops between branches are then buffered
source $::env(PME_ROOT)/flow/scan.tcl
pme_scan_stitch $::env(RESULTS_DIR)/scan_chains.csv tree
estimate_parasitics -placement
repair_design_helper

# the kit's hold buffers give about twice a BUFx2's delay for their area, and the repair picks
# its hold buffer by that measure; the don't-use list bars them everywhere else
unset_dont_use [get_lib_cells $::env(PME_HOLD_BUFFERS)]
repair_timing_helper
detailed_placement
check_placement -verbose
