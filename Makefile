ROOT := $(abspath .)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON ?= python3
export FLOW_HOME

# the platform overwrites DONT_USE_CELLS, so it is given here; DFFHQx4 has no scan twin.
# the platform bars every fractional-drive (xp) cell to ease congestion, and with them the kit's
# hold buffers; the tree step's hook frees those (PME_HOLD_BUFFERS) for its hold repair only,
# since admitted everywhere they became port buffers and synthesis buffers too
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
HOLD_BUFFERS := HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*

ORFS = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) PME_ROOT=$(ROOT) 'DONT_USE_CELLS=$(DONT_USE_CELLS)' \
	'PME_HOLD_BUFFERS=$(HOLD_BUFFERS)'
SLICE_FLOW = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/pme_slice/config.mk WORK_HOME=$(ROOT)/build/pme_slice
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/pme_top/config.mk WORK_HOME=$(ROOT)/build/pme_top
SLICE_RESULTS = build/pme_slice/results/asap7/pme_slice/base
TOP_RESULTS = build/pme_top/results/asap7/pme_top/base
SLICE_VIEWS = build/pme_slice/abstract
# the slice as signed off and placed at the top: the routed database after its ECO
SLICE_ECO_RESULTS = build/pme_slice/results/asap7/pme_slice/eco
# likewise the top as signed off
TOP_ECO_RESULTS = build/pme_top/results/asap7/pme_top/eco
OPENROAD_PYTHON = openroad -python -exit -threads $(NUM_CORES)

.PHONY: check-ir-sum check-ir-sum-selftest all setup synth floorplan place cts route final \
	slice-synth slice-floorplan slice-place slice-global-place slice-cts slice-route slice-final slice-eco slice-abstract slice-timing top-timing \
	top-synth top-netlist top-floorplan top-place top-global-place top-cts top-route top-final top-eco \
	check-withdrawn check-withdrawn-selftest check-floorplan check-floorplan-selftest check-floorplan-top check-floorplan-top-selftest ci ci-place signoff clean

all: final

setup: build/platform/ready

build/platform/ready: scripts/setup_platform.sh
	scripts/setup_platform.sh
	touch $@

# slice

slice-synth: setup
	$(SLICE_FLOW) synth

build/pme_slice/floorplan/outline.mk: $(SLICE_RESULTS)/1_synth.odb flow/floorplan.py
	$(OPENROAD_PYTHON) flow/floorplan.py --level pme_slice --db $< --out build/pme_slice/floorplan
	$(SLICE_FLOW) clean_floorplan clean_place

# synthesis is brought up to date before the outline is compared with it, because a
# later synthesis inside the floorplan step would leave the outline older than its netlist
slice-floorplan: setup
	$(SLICE_FLOW) synth
	$(MAKE) build/pme_slice/floorplan/outline.mk
	$(SLICE_FLOW) floorplan

slice-global-place: slice-floorplan
	$(SLICE_FLOW) 3_3_place_gp

slice-place: slice-floorplan
	$(SLICE_FLOW) place

slice-cts: slice-place
	$(SLICE_FLOW) cts

slice-route: slice-cts
	$(SLICE_FLOW) route

slice-final: slice-route
	$(SLICE_FLOW) finish

# the last setup misses are mended on the routed database by swapping cells for their SLVT
# flavor (scripts/eco_vt_swap.tcl); the report step then extracts it again and writes its GDS
ECO_SETUP_MARGIN_PS ?= 5
ECO_HOLD_FLOOR_PS ?= 8
slice-eco: slice-final
	mkdir -p $(foreach kind,results logs reports objects,build/pme_slice/$(kind)/asap7/pme_slice/eco)
	$(SLICE_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(ROOT)/scripts/eco_vt_swap.tcl 'CORNERS=slow fast' \
	  PME_ECO_SOURCE=$(ROOT)/$(SLICE_RESULTS) PME_ECO_SETUP=$(ECO_SETUP_MARGIN_PS) \
	  PME_ECO_HOLD=$(ECO_HOLD_FLOOR_PS) RUN_LOG_NAME_STEM=eco
	$(SLICE_FLOW) FLOW_VARIANT=eco do-6_report do-gds

# views are written one corner a session, or the fast view gets the slow clock-to-output;
# a view from before the tree carries a clock-tree delay of -1.7 ns on every arc, so the top
# is signed off against views of the routed slice with its extracted parasitics
ABSTRACT_SOURCE ?= 6_final
slice-abstract: $(if $(filter 6_final,$(ABSTRACT_SOURCE)),slice-eco,$(if $(filter 4_cts,$(ABSTRACT_SOURCE)),slice-cts,slice-place))
	rm -rf $(SLICE_VIEWS).new
	for corner in slow typical fast; do \
	  $(SLICE_FLOW) $(if $(filter 6_final,$(ABSTRACT_SOURCE)),FLOW_VARIANT=eco) run RUN_SCRIPT=$(ROOT)/scripts/write_abstract.tcl CORNERS=$$corner \
	    PME_STAGE=$(ABSTRACT_SOURCE) PME_VIEWS=$(ROOT)/$(SLICE_VIEWS).new RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done
	$(PYTHON) scripts/abstract_pin_windows.py $(SLICE_VIEWS).new/pme_slice.lef
	# a view replaces the old one only if its content changed, since the top's flow redoes
	# every stage from synthesis when the slice's LEF is newer than its database
	mkdir -p $(SLICE_VIEWS)
	for view in $(SLICE_VIEWS).new/*; do \
	  cmp -s $$view $(SLICE_VIEWS)/$$(basename $$view) || cp $$view $(SLICE_VIEWS)/ || exit 1; \
	done
	rm -rf $(SLICE_VIEWS).new

STAGE ?= 3_3_place_gp
STAGE_SDC ?= 2_floorplan.sdc
slice-timing:
	$(SLICE_FLOW) run RUN_SCRIPT=$(ROOT)/scripts/report_timing.tcl PME_STAGE=$(STAGE) PME_STAGE_SDC=$(STAGE_SDC) RUN_LOG_NAME_STEM=timing_$(STAGE)

# top

top-synth: setup
	$(TOP_FLOW) synth

top-netlist: setup $(SLICE_VIEWS)/pme_slice.lef
	$(TOP_FLOW) $(ROOT)/$(TOP_RESULTS)/1_2_yosys.v

build/pme_top/floorplan/outline.mk: $(TOP_RESULTS)/1_synth.odb flow/floorplan.py
	$(OPENROAD_PYTHON) flow/floorplan.py --level pme_top --db $< --out build/pme_top/floorplan
	$(TOP_FLOW) clean_floorplan clean_place

$(SLICE_VIEWS)/pme_slice.lef:
	$(MAKE) slice-abstract

# the synthesized database holds the slice's LEF, so a new abstract gives it a new outline
top-floorplan: setup $(SLICE_VIEWS)/pme_slice.lef
	$(TOP_FLOW) synth
	$(MAKE) build/pme_top/floorplan/outline.mk
	$(TOP_FLOW) floorplan
	$(OPENROAD_PYTHON) flow/floorplan.py --level pme_top --bumps \
	  --db $(TOP_RESULTS)/2_floorplan.odb --out build/pme_top/floorplan

top-global-place: top-floorplan
	$(TOP_FLOW) 3_3_place_gp

top-place: top-floorplan
	$(TOP_FLOW) place

top-cts: top-place
	$(TOP_FLOW) cts

top-route: top-cts
	$(TOP_FLOW) route

top-final: top-route
	$(TOP_FLOW) finish

# the routed top's last slew and load misses with the extracted parasitics, mended in the
# variant eco by resizing, buffering and SLVT swaps (scripts/eco_top.tcl); extraction and GDS
TOP_ECO_MARGIN ?= 10
# hold that paths from the slices' outputs keep through the slices' views (scripts/eco_top.tcl)
TOP_ECO_SLICE_HOLD_PS ?= 20
# hold to which paths from core_clk's input ports are repaired against flat timing's
# reference, which the ECO takes at the slices' mean clock arrival (scripts/eco_top.tcl)
TOP_ECO_PORT_HOLD_PS ?= 2
top-eco: top-final
	mkdir -p $(foreach kind,results logs reports objects,build/pme_top/$(kind)/asap7/pme_top/eco)
	$(TOP_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(ROOT)/scripts/eco_top.tcl 'CORNERS=slow fast' \
	  PME_ECO_SOURCE=$(ROOT)/$(TOP_RESULTS) PME_ECO_MARGIN=$(TOP_ECO_MARGIN) \
	  PME_ECO_SLICE_HOLD=$(TOP_ECO_SLICE_HOLD_PS) PME_ECO_PORT_HOLD=$(TOP_ECO_PORT_HOLD_PS) RUN_LOG_NAME_STEM=eco
	$(TOP_FLOW) FLOW_VARIANT=eco do-6_report do-gds

top-timing:
	$(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/scripts/report_timing.tcl PME_STAGE=$(STAGE) PME_STAGE_SDC=$(STAGE_SDC) RUN_LOG_NAME_STEM=timing_$(STAGE)

# the clock arrivals at each level's SRAM clock pins against the earliest launch of their worst
# hold paths, at FF, estimated at the tree step and extracted on the final database; the estimate's
# error gives the SRAM pins' hold uncertainty in that level's repair (PME_SRAM_HOLD_UNCERTAINTY)
.PHONY: slice-sram-arrivals top-sram-arrivals
# $(call sram_arrivals,FLOW,RESULTS,ECO_RESULTS,WORK)
sram_arrivals = mkdir -p $(4) && \
	$(1) run RUN_SCRIPT=$(ROOT)/scripts/sram_clock_arrivals.tcl CORNERS=fast \
	  PME_ARRIVAL_DB=$(ROOT)/$(2)/4_cts.odb PME_ARRIVAL_SPEF= PME_ARRIVAL_OUT=$(ROOT)/$(4)/estimated.csv \
	  RUN_LOG_NAME_STEM=sram_arrivals_estimated && \
	$(1) run RUN_SCRIPT=$(ROOT)/scripts/sram_clock_arrivals.tcl CORNERS=fast \
	  PME_ARRIVAL_DB=$(ROOT)/$(3)/6_final.odb PME_ARRIVAL_SPEF=$(ROOT)/$(3)/6_final.spef \
	  PME_ARRIVAL_OUT=$(ROOT)/$(4)/extracted.csv RUN_LOG_NAME_STEM=sram_arrivals_extracted && \
	$(PYTHON) scripts/sram_hold_uncertainty.py $(4)/estimated.csv $(4)/extracted.csv

slice-sram-arrivals:
	$(call sram_arrivals,$(SLICE_FLOW),$(SLICE_RESULTS),$(SLICE_ECO_RESULTS),build/sram_arrivals/slice)

top-sram-arrivals:
	$(call sram_arrivals,$(TOP_FLOW),$(TOP_RESULTS),$(TOP_ECO_RESULTS),build/sram_arrivals/top)

synth: slice-synth top-synth
floorplan: slice-floorplan top-floorplan
place: slice-place top-place
cts: slice-cts top-cts
route: slice-route top-route
final: slice-eco top-eco

# checks

check-withdrawn-selftest:
	mkdir -p build/ci
	$(PYTHON) -c "import klayout.db as k; l = k.Layout(); top = l.create_cell('node_bank'); \
	  ram = l.create_cell('fakeram_256x128'); top.insert(k.CellInstArray(ram.cell_index(), k.Trans())); \
	  l.write('build/ci/withdrawn_macro.gds')"
	! scripts/check_withdrawn_macro.py tests/cases/withdrawn_macro/bad.v
	! scripts/check_withdrawn_macro.py build/ci/withdrawn_macro.gds
	! scripts/check_withdrawn_macro.py build/ci/no_such_folder

check-withdrawn: check-withdrawn-selftest
	scripts/check_withdrawn_macro.py $(wildcard $(SLICE_RESULTS)/*.v $(SLICE_RESULTS)/*.gds \
	  $(SLICE_ECO_RESULTS)/*.v $(SLICE_ECO_RESULTS)/*.gds \
	  $(TOP_RESULTS)/*.v $(TOP_RESULTS)/*.gds $(TOP_ECO_RESULTS)/*.v $(TOP_ECO_RESULTS)/*.gds)

check-floorplan:
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --level pme_slice --db $(SLICE_RESULTS)/3_3_place_gp.odb \
	  --config flow/pme_slice/config.mk

# a node macro turned to R90 must fail, as must a missing database
check-floorplan-selftest:
	mkdir -p build/ci
	printf '%s\n' 'read_db $(SLICE_RESULTS)/3_3_place_gp.odb' \
	  'foreach inst [[ord::get_db_block] getInsts] { if {[[$$inst getMaster] isBlock]} { $$inst setPlacementStatus PLACED; $$inst setOrient R90; break } }' \
	  'write_db build/ci/rotated_macro.odb' > build/ci/rotate_macro.tcl
	openroad -exit -no_init build/ci/rotate_macro.tcl
	! $(OPENROAD_PYTHON) scripts/check_floorplan.py --level pme_slice --db build/ci/rotated_macro.odb \
	  --config flow/pme_slice/config.mk
	! $(OPENROAD_PYTHON) scripts/check_floorplan.py --level pme_slice --db build/ci/no_such.odb \
	  --config flow/pme_slice/config.mk
	printf '%s\n' 'read_db $(SLICE_RESULTS)/3_3_place_gp.odb' \
	  'foreach inst [[ord::get_db_block] getInsts] { if {[string match SDFH* [[$$inst getMaster] getName]]} { [$$inst findITerm SI] disconnect; break } }' \
	  'write_db build/ci/broken_chain.odb' > build/ci/break_chain.tcl
	openroad -exit -no_init build/ci/break_chain.tcl
	! $(OPENROAD_PYTHON) scripts/check_floorplan.py --level pme_slice --db build/ci/broken_chain.odb \
	  --config flow/pme_slice/config.mk

check-floorplan-top:
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --level pme_top --db $(TOP_RESULTS)/3_3_place_gp.odb \
	  --config flow/pme_top/config.mk

# slice 3 moved 20 um north must fail, as must a missing database
check-floorplan-top-selftest:
	mkdir -p build/ci
	printf '%s\n' 'read_db $(TOP_RESULTS)/3_3_place_gp.odb' \
	  'set inst [[ord::get_db_block] findInst u_slice3]' \
	  '$$inst setPlacementStatus PLACED' \
	  '$$inst setLocation [lindex [$$inst getLocation] 0] [expr {[lindex [$$inst getLocation] 1] + 20000}]' \
	  'write_db build/ci/moved_slice.odb' > build/ci/move_slice.tcl
	openroad -exit -no_init build/ci/move_slice.tcl
	! $(OPENROAD_PYTHON) scripts/check_floorplan.py --level pme_top --db build/ci/moved_slice.odb \
	  --config flow/pme_top/config.mk > build/ci/moved_slice.txt
	cat build/ci/moved_slice.txt
	grep -q '^FAIL  slice channels' build/ci/moved_slice.txt
	! $(OPENROAD_PYTHON) scripts/check_floorplan.py --level pme_top --db build/ci/no_such.odb \
	  --config flow/pme_top/config.mk

# four-state reset check; a copy of the RTL whose ingress segment flag has no reset must fail
check-reset-x:
	scripts/reset_x_check.sh rtl build/reset_x/good

check-reset-x-selftest:
	rm -rf build/reset_x/bad_rtl
	mkdir -p build/reset_x/bad_rtl
	cp rtl/*.sv build/reset_x/bad_rtl/
	sed -i '/segment_open <= 1.b0;/d' build/reset_x/bad_rtl/pme_ingress_buffer.sv
	! scripts/reset_x_check.sh build/reset_x/bad_rtl build/reset_x/bad
	! scripts/reset_x_check.sh build/reset_x/no_such_folder build/reset_x/missing

# every SRAM clock against its macro's access in the smoke run, with the bench and the bound
# checker; copies of the RTL with the report FIFO's gate held open and a root table's gate held
# shut must fail with the checker's message, as must a missing RTL folder. The checker stays out
# of the sign-off bench, which must not bind into the design
SRAM_CLOCK_WORK ?= build/sram_clock
SRAM_CLOCK_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/pme_top.json'))['files']))")
SRAM_CLOCK_BENCH = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/pme_top.json'))['bench']['files']))") \
	verif/pme_sram_clock_check.sv
SRAM_CLOCK_RUN = +test=smoke +period_ns=1.0

# the C++ is compiled without optimization, which builds in about a minute and runs the smoke
# test in a few seconds
SRAM_CLOCK_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	--x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
	-MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0' -j 4 --top-module pme_tb -o bench

# $(call sram_clock_build,RTL_FOLDER,WORK_FOLDER)
sram_clock_build = test -d $(1) && mkdir -p $(2) && \
	$(SRAM_CLOCK_VERILATOR) --Mdir $(2)/obj $(wildcard sim/*.v) $(patsubst rtl/%,$(1)/%,$(SRAM_CLOCK_RTL)) \
	  $(SRAM_CLOCK_BENCH) > $(2)/build.log 2>&1

.PHONY: check-sram-clock check-sram-clock-selftest

check-sram-clock:
	rm -rf $(SRAM_CLOCK_WORK)/good
	$(call sram_clock_build,rtl,$(SRAM_CLOCK_WORK)/good)
	$(SRAM_CLOCK_WORK)/good/obj/bench $(SRAM_CLOCK_RUN) > $(SRAM_CLOCK_WORK)/good/run.log 2>&1
	grep -v '^- ' $(SRAM_CLOCK_WORK)/good/run.log | tail -n 1 | grep -qx 'BENCH PASS'
	! grep -q 'SRAM clock' $(SRAM_CLOCK_WORK)/good/run.log
	$(SRAM_CLOCK_WORK)/good/obj/bench $(SRAM_CLOCK_RUN) +sram_counts=1000000000 > $(SRAM_CLOCK_WORK)/good/counts.log 2>&1
	awk '/^SRAM_COUNTS/ { macros++; if ($$4 == 0) idle++; if ($$4 != $$5) unequal++ } \
	  END { printf "%d SRAM clock pins, %d never accessed, %d with clock edges unequal to accesses\n", macros, idle, unequal; \
	  exit !(macros == 61 && idle == 0 && unequal == 0) }' $(SRAM_CLOCK_WORK)/good/counts.log

check-sram-clock-selftest:
	rm -rf $(SRAM_CLOCK_WORK)/open $(SRAM_CLOCK_WORK)/shut $(SRAM_CLOCK_WORK)/missing
	mkdir -p $(SRAM_CLOCK_WORK)/open/rtl $(SRAM_CLOCK_WORK)/shut/rtl
	cp rtl/*.sv $(SRAM_CLOCK_WORK)/open/rtl/
	cp rtl/*.sv $(SRAM_CLOCK_WORK)/shut/rtl/
	sed -i "s/^\( *\.enable *\)(.*)/\1(1'b1)/" $(SRAM_CLOCK_WORK)/open/rtl/pme_report_ram.sv
	grep -q "\.enable *(1'b1)" $(SRAM_CLOCK_WORK)/open/rtl/pme_report_ram.sv
	sed -i "s/^\( *\.enable *\)(.*)/\1(1'b0)/" $(SRAM_CLOCK_WORK)/shut/rtl/pme_root_ram.sv
	grep -q "\.enable *(1'b0)" $(SRAM_CLOCK_WORK)/shut/rtl/pme_root_ram.sv
	$(call sram_clock_build,$(SRAM_CLOCK_WORK)/open/rtl,$(SRAM_CLOCK_WORK)/open)
	! $(SRAM_CLOCK_WORK)/open/obj/bench $(SRAM_CLOCK_RUN) > $(SRAM_CLOCK_WORK)/open/run.log 2>&1
	grep 'SRAM clock ran without an access' $(SRAM_CLOCK_WORK)/open/run.log
	$(call sram_clock_build,$(SRAM_CLOCK_WORK)/shut/rtl,$(SRAM_CLOCK_WORK)/shut)
	! $(SRAM_CLOCK_WORK)/shut/obj/bench $(SRAM_CLOCK_RUN) > $(SRAM_CLOCK_WORK)/shut/run.log 2>&1
	grep 'SRAM clock stopped in an accessed cycle' $(SRAM_CLOCK_WORK)/shut/run.log
	! ( $(call sram_clock_build,$(SRAM_CLOCK_WORK)/no_such_folder,$(SRAM_CLOCK_WORK)/missing) )

# slvt share of the cells; a netlist that is two thirds slvt must fail
SLVT_NETLISTS ?= $(SLICE_ECO_RESULTS)/6_final.v $(TOP_ECO_RESULTS)/6_final.v

check-slvt:
	scripts/check_slvt_share.py $(SLVT_NETLISTS)

check-slvt-selftest:
	! scripts/check_slvt_share.py tests/cases/slvt_share/bad.v
	! scripts/check_slvt_share.py build/ci/no_such_netlist.v

# flat timing of the top with its four slices; a missing SPEF, a slice netlist with an unknown
# cell and an insertion limit of 1 ps must each fail
FLAT_SLICE ?= $(SLICE_ECO_RESULTS)/6_final
FLAT_TOP ?= $(TOP_ECO_RESULTS)/6_final
FLAT_TIMING = $(PYTHON) scripts/flat_timing.py --slice-netlist $(FLAT_SLICE).v --slice-spef $(FLAT_SLICE).spef \
	--top-netlist $(FLAT_TOP).v --top-spef $(FLAT_TOP).spef

.PHONY: check-flat-timing check-flat-timing-selftest

check-flat-timing: setup
	$(FLAT_TIMING) --out build/flat_timing/run

check-flat-timing-selftest: setup
	mkdir -p build/flat_timing/selftest
	! $(FLAT_TIMING) --top-spef build/flat_timing/no_such.spef --out build/flat_timing/selftest/missing \
	  > build/flat_timing/selftest/missing.txt
	grep -q 'missing top SPEF' build/flat_timing/selftest/missing.txt
	sed '0,/_ASAP7_75t_L /s//_ASAP7_75t_X /' $(FLAT_SLICE).v > build/flat_timing/selftest/unlinked.v
	! $(FLAT_TIMING) --slice-netlist build/flat_timing/selftest/unlinked.v --corners fast --modes func \
	  --out build/flat_timing/selftest/unlinked > build/flat_timing/selftest/unlinked.txt
	grep -q 'have no Liberty cell' build/flat_timing/selftest/unlinked.txt
	! $(FLAT_TIMING) --corners fast --modes func --max-insertion 1 --out build/flat_timing/selftest/insertion \
	  > build/flat_timing/selftest/insertion.txt
	grep -q 'core_clk insertion .* over 1$$' build/flat_timing/selftest/insertion.txt

# scan shift through every chain; a slice whose chain 3 starts on a wrong net must fail
# on that chain, as must a missing netlist
SCAN_MODELS = --cells build/platform/asap7/verilog/stdcell --macros $(wildcard sim/fakeram*.v sim/fakeregfile*.v)

.PHONY: check-scan check-scan-selftest

check-scan: setup
	scripts/scan_shift_check.py $(SLICE_ECO_RESULTS)/6_final.v --top pme_slice --chains 8 \
	  --work build/scan_check/slice $(SCAN_MODELS)
	scripts/scan_shift_check.py $(TOP_ECO_RESULTS)/6_final.v $(SLICE_ECO_RESULTS)/6_final.v --top pme_top --chains 40 \
	  --work build/scan_check/top $(SCAN_MODELS)

check-scan-selftest: setup
	test -f $(SLICE_RESULTS)/6_final.v
	mkdir -p build/scan_check
	! scripts/scan_shift_check.py $(SLICE_RESULTS)/6_final.v --top pme_slice --chains 8 --break-chain 3 \
	  --work build/scan_check/broken $(SCAN_MODELS) > build/scan_check/broken.txt
	cat build/scan_check/broken.txt
	grep -q '^self-test: ' build/scan_check/broken.txt
	grep -Eq '^ +3 .* FAIL' build/scan_check/broken.txt
	! scripts/scan_shift_check.py build/scan_check/no_such_netlist.v --top pme_slice --chains 8 \
	  --work build/scan_check/missing $(SCAN_MODELS)

ci-place: slice-global-place check-floorplan check-floorplan-selftest

ci: setup check-withdrawn-selftest check-reset-x check-reset-x-selftest check-ir-sum-selftest \
	check-sram-clock check-sram-clock-selftest
	signoff run signoff/pme_top.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_top
	signoff run signoff/pme_slice.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_slice
	$(MAKE) ci-place
	signoff run signoff/pme_slice.toml --early $(SLICE_RESULTS)/3_3_place_gp.odb
	$(MAKE) slice-abstract ABSTRACT_SOURCE=3_place
	$(MAKE) top-netlist
	signoff run signoff/pme_top.toml --early $(TOP_RESULTS)/1_2_yosys.v
	scripts/check_withdrawn_macro.py $(SLICE_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.v
	$(MAKE) check-slvt check-slvt-selftest SLVT_NETLISTS="$(SLICE_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.v"

# every level to GDS, the views of the routed slice, then sign-off and the own checks; a failing
# check does not stop the others, and the target fails if any failed. SIGNOFF_ARGS=--release
# applies the release bars
SIGNOFF_ARGS ?=
signoff: final
	$(MAKE) slice-abstract
	status=0; \
	signoff run signoff/pme_slice.toml $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/pme_top.toml $(SIGNOFF_ARGS) || status=1; \
	for check in check-floorplan check-floorplan-selftest check-floorplan-top check-floorplan-top-selftest check-bumps check-bumps-selftest check-withdrawn check-reset-x check-reset-x-selftest check-slvt check-slvt-selftest \
	  check-scan check-scan-selftest check-flat-timing check-flat-timing-selftest check-ir-sum check-ir-sum-selftest \
	  cell-counts cell-counts-selftest; do \
	  $(MAKE) $$check || status=1; \
	done; \
	exit $$status

# cell counts of both levels and of the block; a netlist with a statement that is not a cell
# and a missing netlist must fail
.PHONY: cell-counts cell-counts-selftest
cell-counts:
	scripts/cell_counts.py --slice $(SLICE_ECO_RESULTS)/6_final.v --top $(TOP_ECO_RESULTS)/6_final.v

cell-counts-selftest:
	! scripts/cell_counts.py --slice tests/cases/cell_counts/bad.v --top tests/cases/cell_counts/bad.v
	! scripts/cell_counts.py --slice build/ci/no_such_netlist.v --top build/ci/no_such_netlist.v

# the top's power sources in its sign-off configuration are the feed points that the floorplan
# wrote; a copy with one point moved must fail, as must a missing floorplan
BUMPS = build/pme_top/floorplan/bumps.toml
TOP_TOML = signoff/pme_top.toml
.PHONY: check-bumps check-bumps-selftest
check-bumps:
	test -s $(BUMPS)
	test "$$(grep -c . $(BUMPS))" = 2
	test "$$(grep -Fxc -f $(BUMPS) $(TOP_TOML))" = 2

check-bumps-selftest:
	mkdir -p build/ci
	sed '0,/"M9", /s//"M9", 1/' signoff/pme_top.toml > build/ci/moved_bump.toml
	! $(MAKE) check-bumps TOP_TOML=build/ci/moved_bump.toml
	! $(MAKE) check-bumps BUMPS=build/ci/no_such_bumps.toml

# the sum of both levels' static drop on each rail, from their sign-off reports
check-ir-sum:
	scripts/ir_sum.py --slice build/signoff/pme_slice/report.json --top build/signoff/pme_top/report.json

check-ir-sum-selftest:
	! scripts/ir_sum.py --slice tests/cases/ir_sum/slice.json --top tests/cases/ir_sum/top_over.json
	! scripts/ir_sum.py --slice tests/cases/ir_sum/slice.json --top tests/cases/ir_sum/top_unread.json
	! scripts/ir_sum.py --slice tests/cases/ir_sum/slice.json --top build/ci/no_such_report.json

clean:
	rm -rf build/pme_slice build/pme_top build/ci
include flow/views.mk
