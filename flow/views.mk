# hand-off views

VIEWS = build/views
VIEWS_WORK = build/views/work
VIEWS_CORNERS = slow typical fast
VIEWS_THREADS ?= 2
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

# the flow's own session, pointed at the routed results and writing its logs beside the views
VIEWS_FLOW = NUM_CORES=$(VIEWS_THREADS) RESULTS_DIR=$(ROOT)/$(2) PME_STAGE=6_final PME_VIEWS=$(ROOT)/$(VIEWS)/$(1) \
	LOG_DIR=$(ROOT)/$(VIEWS_WORK)/$(1) REPORTS_DIR=$(ROOT)/$(VIEWS_WORK)/$(1) OBJECTS_DIR=$(ROOT)/$(VIEWS_WORK)/$(1)

# each mode and its sdc files, as the level's sign-off configuration names them
VIEWS_MODES = $(PYTHON) -c 'import sys, tomllib; \
	[print(mode["name"], *mode["sdc"]) for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]]'

# the kit's files as the flow reads them, so that the read-back links what the flow linked
VIEWS_FLOW_FILES = print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS \
	print-SLOW_LIB_FILES print-TYPICAL_LIB_FILES print-FAST_LIB_FILES

# copies of the routed database, its GDS and its extraction, the netlists and the sdc of each mode
define views_common
	rm -rf $(VIEWS)/$(1) $(VIEWS_WORK)/$(1)
	mkdir -p $(VIEWS)/$(1) $(VIEWS_WORK)/$(1)
	cp $(2)/6_final.odb $(VIEWS)/$(1)/$(1).odb
	cp $(2)/6_final.gds $(VIEWS)/$(1)/$(1).gds
	cp $(2)/6_final.spef $(VIEWS)/$(1)/$(1).spef
	$(3) $(call VIEWS_FLOW,$(1),$(2)) CORNERS=slow run RUN_SCRIPT=$(ROOT)/scripts/write_views.tcl RUN_LOG_NAME_STEM=netlists
	$(VIEWS_MODES) signoff/$(1).toml > $(VIEWS_WORK)/$(1)/modes.txt
	while read mode sdc; do cp $$sdc $(VIEWS)/$(1)/$(1)_$$mode.sdc || exit 1; done < $(VIEWS_WORK)/$(1)/modes.txt
	$(3) $(VIEWS_FLOW_FILES) > $(VIEWS_WORK)/$(1)/flow_files.txt
endef

.PHONY: views views-slice views-top views-read views-selftest

views: views-slice views-top
	cp scripts/setup_platform.sh $(VIEWS)/setup_platform.sh
	$(MAKE) views-read

views-slice: setup
	$(call views_common,pme_slice,$(SLICE_ECO_RESULTS),$(SLICE_FLOW))
	cp $(SLICE_VIEWS)/pme_slice.lef $(foreach corner,$(VIEWS_CORNERS),$(SLICE_VIEWS)/pme_slice_$(corner).lib) $(VIEWS)/pme_slice/

# the top's timing views come from a copy of its functional sdc whose driving cell leaves out
# the clocks, because write_timing_model would add the driver's delay to every arc. The top's
# flow lists the slice's views only at the slow and fast corners, so the typical session is
# given the slice's typical view here.
views-top: setup views-slice
	$(call views_common,pme_top,$(TOP_ECO_RESULTS),$(TOP_FLOW))
	sed 's/^\( *set_driving_cell .*\) \[all_inputs\]$$/\1 [all_inputs -no_clocks]/' flow/pme_top/func.sdc \
	  > $(VIEWS_WORK)/pme_top/func_view.sdc
	grep -q '^ *set_driving_cell .*\[all_inputs -no_clocks\]$$' $(VIEWS_WORK)/pme_top/func_view.sdc
	! grep -q '^ *set_driving_cell .*\[all_inputs\]$$' $(VIEWS_WORK)/pme_top/func_view.sdc
	for corner in $(VIEWS_CORNERS); do \
	  $(TOP_FLOW) $(call VIEWS_FLOW,pme_top,$(TOP_ECO_RESULTS)) run RUN_SCRIPT=$(ROOT)/scripts/write_abstract.tcl \
	    CORNERS=$$corner PME_SDC=$(ROOT)/$(VIEWS_WORK)/pme_top/func_view.sdc \
	    'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $(ROOT)/$(SLICE_VIEWS)/pme_slice_typical.lib' \
	    RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done
	$(PYTHON) scripts/abstract_pin_windows.py $(VIEWS)/pme_top/pme_top.lef

# read-back, the top linked with the slice's views
VIEWS_READ = $(VIEWS_PYTHON) scripts/read_views.py --corners $(VIEWS_CORNERS) --threads $(VIEWS_THREADS)

views-read:
	cmp scripts/setup_platform.sh $(VIEWS)/setup_platform.sh
	bash -n $(VIEWS)/setup_platform.sh
	status=0; \
	$(VIEWS_READ) --design pme_slice --views $(VIEWS)/pme_slice --work $(VIEWS_WORK)/pme_slice/read || status=1; \
	$(VIEWS_READ) --design pme_top --views $(VIEWS)/pme_top --block $(VIEWS)/pme_slice --work $(VIEWS_WORK)/pme_top/read || status=1; \
	exit $$status

# the read-back must fail on a truncated abstract, a Liberty file with a syntax error and a
# missing extraction. Each case is the slice's views as links, with one of them replaced or left out.
VIEWS_SELFTEST = build/views_selftest
VIEWS_READ_SLICE = $(VIEWS_READ) --design pme_slice --flow-files $(VIEWS_WORK)/pme_slice/flow_files.txt

define views_case
	rm -rf $(VIEWS_SELFTEST)/$(1)
	mkdir -p $(VIEWS_SELFTEST)/$(1)
	for view in $(ROOT)/$(VIEWS)/pme_slice/*; do ln -s $$view $(VIEWS_SELFTEST)/$(1)/ || exit 1; done
	rm $(VIEWS_SELFTEST)/$(1)/$(2)
endef

views-selftest:
	test -s $(VIEWS_WORK)/pme_slice/flow_files.txt

	$(call views_case,truncated_lef,pme_slice.lef)
	head -n 1000 $(VIEWS)/pme_slice/pme_slice.lef > $(VIEWS_SELFTEST)/truncated_lef/pme_slice.lef
	! cmp -s $(VIEWS)/pme_slice/pme_slice.lef $(VIEWS_SELFTEST)/truncated_lef/pme_slice.lef
	! $(VIEWS_READ_SLICE) --views $(VIEWS_SELFTEST)/truncated_lef --work $(VIEWS_SELFTEST)/truncated_lef/read \
	  --only layout > $(VIEWS_SELFTEST)/truncated_lef.txt
	cat $(VIEWS_SELFTEST)/truncated_lef.txt
	grep -q '^read_views: pme_slice layout FAIL' $(VIEWS_SELFTEST)/truncated_lef.txt

	$(call views_case,broken_liberty,pme_slice_fast.lib)
	sed '0,/cell_rise(template_1) {/s//cell_rise(template_1 {/' $(VIEWS)/pme_slice/pme_slice_fast.lib \
	  > $(VIEWS_SELFTEST)/broken_liberty/pme_slice_fast.lib
	! cmp -s $(VIEWS)/pme_slice/pme_slice_fast.lib $(VIEWS_SELFTEST)/broken_liberty/pme_slice_fast.lib
	! $(VIEWS_READ_SLICE) --views $(VIEWS_SELFTEST)/broken_liberty --work $(VIEWS_SELFTEST)/broken_liberty/read \
	  --only layout,liberty > $(VIEWS_SELFTEST)/broken_liberty.txt
	cat $(VIEWS_SELFTEST)/broken_liberty.txt
	grep -q '^read_views: pme_slice liberty FAIL fast' $(VIEWS_SELFTEST)/broken_liberty.txt

	$(call views_case,missing_spef,pme_slice.spef)
	! $(VIEWS_READ_SLICE) --views $(VIEWS_SELFTEST)/missing_spef --work $(VIEWS_SELFTEST)/missing_spef/read \
	  --only files,timing > $(VIEWS_SELFTEST)/missing_spef.txt
	cat $(VIEWS_SELFTEST)/missing_spef.txt
	grep -q '^read_views: pme_slice files FAIL missing or empty: .*pme_slice.spef' $(VIEWS_SELFTEST)/missing_spef.txt
	grep -q '^read_views: pme_slice timing FAIL' $(VIEWS_SELFTEST)/missing_spef.txt
	@echo "views-selftest: PASS"
