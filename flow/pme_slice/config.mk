export DESIGN_NAME = pme_slice
export DESIGN_NICKNAME = pme_slice
# eight chains on the core clock
export PME_SCAN_CHAINS = core_clk 8
export PME_SRAMS = fakeram_256x64 fakeram7_256x32 fakeram_32x46 fakeregfile_128x64

include $(dir $(lastword $(MAKEFILE_LIST)))/../common.mk

export VERILOG_FILES = $(sort $(wildcard $(PME_ROOT)/rtl/*.sv))
export SDC_FILE = $(PME_ROOT)/flow/pme_slice/func.sdc

# floorplan and power grid
export PDN_TCL = $(PME_ROOT)/flow/pme_slice/pdn.tcl
export POST_PDN_TCL = $(PME_ROOT)/flow/hooks/slice_post_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PLACE_DENSITY = 0.62

# clock tree
# the tree builder takes the listed buffer with the largest load limit for every level, so the
# former list {BUFx12f BUFx16f} built BUFx16f throughout; BUFx12f alone gave 12% less clock
# power for 3 to 6 ps more spread (run record "Slice: clock buffer list and cluster size").
# clusters of 16 sinks bind before the 15 um diameter does
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {BUFx12f_ASAP7_75t_L} -sink_clustering_size 16 -sink_clustering_max_diameter 15
# the functional constraints' 8 ps and the placement estimate's error at the SRAMs: in the
# development run of release 1.2 the staging buffer's extracted clock came 12.6 ps later, against
# its earliest launch, than the tree step estimated, and sign-off read 1.5 ps of hold at a root
# table's address (make slice-sram-arrivals)
export PME_SRAM_HOLD_UNCERTAINTY = 21
# the earliest leaf and the latest SRAM clock pins are brought within the flip-flops' spread
# after the tree (flow/clock.tcl, pme_clock_balance)
export PME_CLOCK_BALANCE = 1
