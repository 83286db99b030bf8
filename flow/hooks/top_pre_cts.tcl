source $::env(PME_ROOT)/flow/clock.tcl
source $::env(PME_ROOT)/flow/clock_trunk.tcl

# the trunk runs on M7 over the slices, and the register tree is short
set_wire_rc -clock -layer M7
pme_clock_detach_macros

# trunk
set branch [pme_clock_trunk core_clk]
# the pair buffers' nets end on the slices' clock pins, which are too narrow for the wide
# rule's access
set ruled {}
foreach cell $::pme_trunk_cells {
  if {![string match clock_trunk_pair* [$cell getName]]} {
    lappend ruled [[[$cell findITerm Y] getNet] getName]
  }
}
pme_trunk_rule [concat core_clk $ruled]
detailed_placement
foreach cell $::pme_trunk_cells {
  $cell setPlacementStatus FIRM
}

# register tree
# only the nets below the branch are listed, so the trunk keeps its own buffers
clock_tree_synthesis -clk_nets [pme_trunk_tree_nets $branch] -sink_clustering_enable -repair_clock_nets

# the SRAM gates go on the register tree before the balance is measured, and flip-flops that
# the tree's clusters left far from their leaf go to a nearer one
pme_clock_attach_macros
pme_clock_reattach_strays 40

# balance against the slices
set_propagated_clock [all_clocks]
pme_clock_trunk_balance core_clk BUFx4f_ASAP7_75t_L
detailed_placement
foreach cell $::pme_trunk_cells {
  $cell setPlacementStatus FIRM
}

# the flow's own call then builds apb_clk (CTS_ARGS); in the same session it stops at
# characterization (CTS-0065) unless this call's settings are cleared, and crashes
# placing dummy loads unless it is given -dont_use_dummy_load
reset_cts_config
