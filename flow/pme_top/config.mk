export DESIGN_NAME = pme_top
export DESIGN_NICKNAME = pme_top
# seven chains on the core clock and one on the APB clock; the slices bring their own 32
export PME_SCAN_CHAINS = core_clk 7 apb_clk 1
export PME_SRAMS = fakeram7_2048x39 fakeregfile_64x64

include $(dir $(lastword $(MAKEFILE_LIST)))/../common.mk

# the slice is hardened once and placed four times from its own abstract
export PME_SLICE_VIEWS = $(PME_ROOT)/build/pme_slice/abstract
export ADDITIONAL_LEFS += $(PME_SLICE_VIEWS)/pme_slice.lef
export ADDITIONAL_GDS += $(PME_ROOT)/build/pme_slice/results/asap7/pme_slice/eco/6_final.gds
export SLOW_LIB_FILES += $(PME_SLICE_VIEWS)/pme_slice_slow.lib
export FAST_LIB_FILES += $(PME_SLICE_VIEWS)/pme_slice_fast.lib
export SYNTH_BLACKBOXES = pme_slice
export SYNTH_CANONICALIZE_TCL = $(PME_ROOT)/flow/hooks/slice_instances.tcl
# flat, because keeping hierarchy needs an area for the black box
export SYNTH_HIERARCHICAL = 0
# the front end reads the slice's RTL as well, so its SRAMs must be known too
export ADDITIONAL_LIBS += $(foreach name,fakeram_256x64 fakeram7_256x32 fakeram_32x46 fakeregfile_128x64,$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

export VERILOG_FILES = $(sort $(wildcard $(PME_ROOT)/rtl/*.sv))
export SDC_FILE = $(PME_ROOT)/flow/pme_top/func.sdc

# floorplan and power grid
export PDN_TCL = $(PME_ROOT)/flow/pme_top/pdn.tcl
# the grid's second M8 and M7 straps, drawn once pdngen has built the rest
export POST_PDN_TCL = $(PME_ROOT)/flow/hooks/top_post_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.60
# one row of halo above and below a macro, so that the 1.08 um channels between the
# slices keep two rows for the clock trunk's taps and repeater; with the common 1.08 um
# the channels had no row and the taps landed 107 um from their pins
export MACRO_ROWS_HALO_Y = 0.27
export PRE_FINAL_REPORT_TCL = $(PME_ROOT)/flow/hooks/upper_metal_rc.tcl

# clock tree
# the hook places the core_clk trunk and builds the register tree below it, so the
# flow's own call is left only apb_clk
export PRE_CTS_TCL = $(PME_ROOT)/flow/hooks/top_pre_cts.tcl
# the slices' M6 pins get track patterns of their own before detailed routing
export PRE_DETAIL_ROUTE_TCL = $(PME_ROOT)/flow/hooks/top_pre_detail_route.tcl

# the functional constraints' 8 ps and the placement estimate's error at the SRAMs: on the
# release 1.1 build the extracted clock at a context table came 9.7 ps later, against its
# earliest launch, than the tree step estimated (make top-sram-arrivals), so 18 ps replaces 28
export PME_SRAM_HOLD_UNCERTAINTY = 18
export CTS_ARGS = -clk_nets apb_clk -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# repair
# the long top nets read more capacitance extracted than estimated from their global routes
# (nets over 40 fF: 1.24 times at the median, 1.39 at the 90th percentile, 1.56 on the slices'
# seg_data bus), so the top's repair keeps 40% of slew and load in hand against the common 20%
export SLEW_MARGIN = 40
export CAP_MARGIN = 40
