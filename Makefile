# Persistent atomic completer: RTL to placed layout, checks and hand-off

SHELL := /bin/bash
.DELETE_ON_ERROR:

include tools/tools.mk
include model/Makefile.inc
include eco/Makefile.inc

SLICE_RESULTS := $(call flow_results,pac_slice)
TOP_RESULTS := $(call flow_results,pac_top)
SLICE_VIEWS := build/pac_slice/views
HANDOFF := build/handoff
SIGNOFF ?= signoff

.PHONY: all ci ci-layout signoff handoff figures check-slvt check-sram-power flat-timing check-budgets check-targets check-cases bench place place-pac_slice place-pac_top check-floorplan check-top-floorplan \
	route-pac_slice views-pac_slice route-pac_top views-pac_top check-m6-bands check-sram-clocks \
	equiv-placed early xcheck clean FORCE

all: place

include tools/scan.mk

# Scan shift through every chain of the routed netlists, each written from its level's DEF.
# The top's chains run through the slices, so the slice's netlist goes with the top's.
SCAN_DIR ?= build/scan
SCAN_NETLIST_pac_slice ?= $(SCAN_DIR)/pac_slice/final.v
SCAN_NETLIST_pac_top ?= $(SCAN_DIR)/pac_top/final.v $(SCAN_NETLIST_pac_slice)
SCAN_PORTS_pac_slice = --clock clk --reset rst_n
SCAN_PORTS_pac_top = --clock clk --clock hclk --reset rst_n --reset hresetn
SCAN_PLUSARGS ?=

$(SCAN_DIR)/pac_slice/final.v: $(SLICE_RESULTS)/6_final.gds
	mkdir -p $(@D)
	SCAN_DEF=$(SLICE_RESULTS)/6_final.def SCAN_NETLIST=$@ openroad -exit -no_init scripts/scan_netlist.tcl \
		> $(@D)/netlist.log 2>&1 || (tail -20 $(@D)/netlist.log; false)

$(SCAN_DIR)/pac_top/final.v: $(TOP_RESULTS)/6_final.gds $(SLICE_VIEWS)/pac_slice.lef
	mkdir -p $(@D)
	SCAN_DEF=$(TOP_RESULTS)/6_final.def SCAN_LEFS=$(SLICE_VIEWS)/pac_slice.lef SCAN_NETLIST=$@ openroad -exit -no_init scripts/scan_netlist.tcl \
		> $(@D)/netlist.log 2>&1 || (tail -20 $(@D)/netlist.log; false)

# $(call scan_shift,LEVEL): trace the chains, then shift through them
define scan_shift
	python3 scripts/scan_shift.py --top $(1) --out $(SCAN_DIR)/$(1) $(SCAN_PORTS_$(1)) $(SCAN_NETLIST_$(1))
	$(call scan_simulate,$(SCAN_DIR)/$(1)/files.f $(SCAN_PLUSARGS)) > $(SCAN_DIR)/$(1)/sim.log 2>&1; status=$$?; \
		grep '^chain\|^scan_en\|^SCAN SHIFT' $(SCAN_DIR)/$(1)/sim.log || tail -20 $(SCAN_DIR)/$(1)/sim.log; \
		grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/$(1)/sim.log && [ $$status -eq 0 ]
endef

.PHONY: scan-sim-pac_slice scan-sim-pac_top
scan-sim-pac_slice: $(SCAN_NETLIST_pac_slice)
	$(call scan_shift,pac_slice)
scan-sim-pac_top: $(SCAN_NETLIST_pac_top)
	$(call scan_shift,pac_top)

# Content stamps of each stage's inputs
SLICE_PLACE_SCRIPTS := floorplan.tcl scan_swap.tcl macro_place.tcl m6_reserve.tcl pdn_slice.tcl \
	pin_place.tcl scan_stitch.tcl write_floorplan_def.tcl write_placed_def.tcl

# The back-end scripts count too, since the routed results sit behind the placed ones.
build/stamps/pac_slice_place.sha: FORCE $(SYNTH_DIR)/pac_slice/synth.v
	scripts/stamp.sh $@ $(SYNTH_DIR)/pac_slice/synth.v flow/pac_slice/config.mk \
		constraints/pac_slice_func.sdc $(addprefix flow/scripts/,$(SLICE_PLACE_SCRIPTS)) \
		$(wildcard flow/scripts/slice_*.tcl)

build/stamps/pac_top_place.sha: FORCE $(SYNTH_DIR)/pac_top/synth.v $(SLICE_VIEWS)/pac_slice.lef
	scripts/stamp.sh $@ $(SYNTH_DIR)/pac_top/synth.v flow/pac_top/config.mk \
		constraints/pac_top_func.sdc $(wildcard flow/scripts/top_*.tcl) $(wildcard tools/top_*.tcl) $(wildcard $(SLICE_VIEWS)/*) \
		flow/scripts/slice_global_route.tcl flow/scripts/slice_detail_route.tcl flow/scripts/slice_final.tcl

# Slice: floorplan, scan swap, macros, grid, pins, placement and scan stitching
$(SLICE_RESULTS)/3_3_place_gp.def: build/stamps/pac_slice_place.sha
	rm -rf build/pac_slice/results build/pac_slice/logs build/pac_slice/reports build/pac_slice/objects
	mkdir -p $(SLICE_RESULTS)
	cp $(SYNTH_DIR)/pac_slice/synth.v $(SLICE_RESULTS)/1_2_yosys.v
	cp constraints/pac_slice_func.sdc $(SLICE_RESULTS)/1_2_yosys.sdc
	$(slice_flow) $(SLICE_RESULTS)/3_3_place_gp.odb > build/pac_slice/flow.log 2>&1 \
		|| (tail -30 build/pac_slice/flow.log; false)

place-pac_slice: $(SLICE_RESULTS)/3_3_place_gp.def

# Slice: clock tree, repair, routing, fill and GDS, then its abstract and a timing view per corner

$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/3_3_place_gp.def
	$(slice_flow) $(SLICE_RESULTS)/6_final.gds > build/pac_slice/route.log 2>&1 \
		|| (tail -30 build/pac_slice/route.log; false)

$(SLICE_VIEWS)/pac_slice.lef: $(SLICE_RESULTS)/6_final.gds
	mkdir -p $(SLICE_VIEWS)
	$(call slice_view,lef,slow,$(SLICE_VIEWS))
	for corner in slow fast typ; do $(call slice_view,timing,$$corner,$(SLICE_VIEWS)); done
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_VIEWS)/pac_slice.gds

route-pac_slice: $(SLICE_RESULTS)/6_final.gds
views-pac_slice: $(SLICE_VIEWS)/pac_slice.lef

# The reserved M6 bands stay empty in the routed slice and open in its abstract
check-m6-bands: $(SLICE_VIEWS)/pac_slice.lef
	CHECK_DEF=$(SLICE_RESULTS)/6_final.def CHECK_LEF=$(SLICE_VIEWS)/pac_slice.lef openroad -exit -no_init scripts/check_m6_bands.tcl

# Release 1.2: a functional ECO on the released routed slice. The patched RTL is synthesized
# with the released settings, its changed cones are copied into the routed database, and only
# the new cells are placed and their nets routed.
ECO_DIR := build/eco/pac_slice
ECO_RESULTS := $(CURDIR)/build/pac_slice/results/asap7/pac_slice/eco
ECO_SLICE_SYNTH ?= $(ECO_SYNTH_DIR)/pac_slice/synth.v
ECO_VIEWS := build/pac_slice/views_eco
eco_flow = $(slice_flow) FLOW_VARIANT=eco

$(ECO_DIR)/edits.tcl: $(ECO_SLICE_SYNTH) $(SLICE_RESULTS)/6_final.gds eco/cones.txt scripts/eco_patch.py \
		scripts/verilog_netlist.py scripts/liberty_functions.py
	mkdir -p $(@D)
	python3 scripts/eco_patch.py --routed $(SLICE_RESULTS)/6_final.v --synth $(ECO_SLICE_SYNTH) --cones eco/cones.txt \
		--tcl $@ --summary $(ECO_DIR)/summary.json

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_DIR)/edits.tcl flow/scripts/eco_slice.tcl
	rm -rf $(ECO_RESULTS) build/pac_slice/logs/asap7/pac_slice/eco build/pac_slice/reports/asap7/pac_slice/eco
	mkdir -p $(ECO_RESULTS)
	cp $(SLICE_RESULTS)/6_final.odb $(ECO_RESULTS)/6_eco_start.odb
	cp $(SLICE_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_eco_start.sdc
	$(eco_flow) ECO_EDITS=$(CURDIR)/$(ECO_DIR)/edits.tcl run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_slice.tcl \
		RUN_LOG_NAME_STEM=6_eco > build/pac_slice/eco.log 2>&1 || (tail -30 build/pac_slice/eco.log; false)

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(eco_flow) do-6_report do-gds > build/pac_slice/eco_final.log 2>&1 || (tail -30 build/pac_slice/eco_final.log; false)

$(ECO_VIEWS)/pac_slice.lef: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(ECO_VIEWS)
	$(call slice_view,lef,slow,$(ECO_VIEWS)) FLOW_VARIANT=eco
	for corner in slow fast typ; do $(call slice_view,timing,$$corner,$(ECO_VIEWS)) FLOW_VARIANT=eco; done
	cp $(ECO_RESULTS)/6_final.gds $(ECO_VIEWS)/pac_slice.gds

# The top is not laid out again. Its released layout takes the ECO'd slice's views, and its GDS
# is merged again with the ECO'd slice's.
TOP_ECO_RESULTS := $(CURDIR)/build/pac_top/results/asap7/pac_top/eco
TOP_ECO_VIEWS := build/pac_top/views_eco
# The slice's views go in through the environment, so that the platform still adds its other
# threshold voltages' LEFs and Liberty to them.
eco_slice_env = ADDITIONAL_LEFS=$(CURDIR)/$(ECO_VIEWS)/pac_slice.lef ADDITIONAL_LIBS=$(CURDIR)/$(ECO_VIEWS)/pac_slice_slow.lib \
	ADDITIONAL_GDS=$(CURDIR)/$(ECO_VIEWS)/pac_slice.gds
eco_top_vars = FLOW_VARIANT=eco FAST_LIB_FILES='$$(BC_NLDM_LIB_FILES) $(CURDIR)/$(ECO_VIEWS)/pac_slice_fast.lib' \
	TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(CURDIR)/$(ECO_VIEWS)/pac_slice_typ.lib'

$(TOP_ECO_RESULTS)/6_final.gds: $(ECO_VIEWS)/pac_slice.lef $(TOP_RESULTS)/6_final.gds flow/scripts/eco_top_def.tcl
	rm -rf $(TOP_ECO_RESULTS) build/pac_top/objects/asap7/pac_top/eco build/pac_top/logs/asap7/pac_top/eco
	mkdir -p $(TOP_ECO_RESULTS) build/pac_top/logs/asap7/pac_top/eco
	cp $(addprefix $(TOP_RESULTS)/,6_final.odb 6_final.v 6_1_fill.sdc 6_final.spef bump_sources.toml) $(TOP_ECO_RESULTS)/
	ECO_TOP_DB=$(TOP_RESULTS)/6_final.odb ECO_TOP_DEF=$(TOP_ECO_RESULTS)/6_final.def $(LAYPNR) -exit -no_init \
		flow/scripts/eco_top_def.tcl > build/pac_top/eco_def.log 2>&1 || (tail -20 build/pac_top/eco_def.log; false)
	$(eco_slice_env) $(top_flow) $(eco_top_vars) do-gds > build/pac_top/eco_gds.log 2>&1 || (tail -30 build/pac_top/eco_gds.log; false)

$(TOP_ECO_VIEWS)/pac_top.lef: $(TOP_ECO_RESULTS)/6_final.gds
	mkdir -p $(TOP_ECO_VIEWS)
	$(eco_slice_env) $(call top_view,lef,slow,$(TOP_ECO_VIEWS)) $(eco_top_vars)
	for corner in slow fast typ; do $(eco_slice_env) $(call top_view,timing,$$corner,$(TOP_ECO_VIEWS)) $(eco_top_vars); done

# The frozen table of the ECO's sign-off, from the patch; make eco-frozen renews the committed copy
$(ECO_DIR)/frozen.toml: $(ECO_DIR)/edits.tcl scripts/eco_frozen.py
	python3 scripts/eco_frozen.py $(ECO_DIR)/summary.json --start build/pac_slice/results/asap7/pac_slice/base/6_final.def --out $@

.PHONY: eco-frozen
eco-frozen: $(ECO_DIR)/frozen.toml
	cp $< signoff/pac_slice_eco.frozen.toml

.PHONY: eco-pac_slice views-eco-pac_slice eco-pac_top views-eco-pac_top
eco-pac_slice: $(ECO_RESULTS)/6_final.gds $(ECO_DIR)/frozen.toml
views-eco-pac_slice: $(ECO_VIEWS)/pac_slice.lef
eco-pac_top: $(TOP_ECO_RESULTS)/6_final.gds
views-eco-pac_top: $(TOP_ECO_VIEWS)/pac_top.lef

# Top: the eight slices from their views, pins, bump grid and placement
$(TOP_RESULTS)/3_3_place_gp.def: build/stamps/pac_top_place.sha
	rm -rf build/pac_top/results build/pac_top/logs build/pac_top/reports build/pac_top/objects
	mkdir -p $(TOP_RESULTS)
	cp $(SYNTH_DIR)/pac_top/synth.v $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/pac_top_func.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(top_flow) $(TOP_RESULTS)/3_3_place_gp.odb > build/pac_top/flow.log 2>&1 \
		|| (tail -30 build/pac_top/flow.log; false)

place-pac_top: $(TOP_RESULTS)/3_3_place_gp.def

# Top: scan chains, clock tree, routing, fill and GDS with the slices merged
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/3_3_place_gp.def
	$(top_flow) $(TOP_RESULTS)/6_final.gds > build/pac_top/route.log 2>&1 \
		|| (tail -30 build/pac_top/route.log; false)

route-pac_top: $(TOP_RESULTS)/6_final.gds

# Top: abstract and a timing view per corner, each in a session of its own
TOP_VIEWS := build/pac_top/views
TOP_TYP_LIBS = $$(TC_NLDM_LIB_FILES) $(CURDIR)/$(SLICE_VIEWS)/pac_slice_typ.lib
top_view = VIEW=$(1) VIEWS_DIR=$(CURDIR)/$(or $(3),$(TOP_VIEWS)) $(top_flow) CORNERS=$(2) \
	TYP_LIB_FILES='$(TOP_TYP_LIBS)' \
	run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_views.tcl RUN_LOG_NAME_STEM=views_$(1)_$(2)

$(TOP_VIEWS)/pac_top.lef: $(TOP_RESULTS)/6_final.gds
	mkdir -p $(TOP_VIEWS)
	$(call top_view,lef,slow)
	for corner in slow fast typ; do $(call top_view,timing,$$corner); done

views-pac_top: $(TOP_VIEWS)/pac_top.lef

place: place-pac_slice

# Floorplan, pin, grid and scan targets of the placed slice
check-floorplan: $(SLICE_RESULTS)/3_3_place_gp.def
	CHECK_STAGE=floorplan CHECK_DEF=$(SLICE_RESULTS)/2_floorplan.def openroad -exit -no_init scripts/check_floorplan.tcl
	CHECK_STAGE=placement CHECK_DEF=$(SLICE_RESULTS)/3_3_place_gp.def openroad -exit -no_init scripts/check_floorplan.tcl

check-top-floorplan: $(TOP_RESULTS)/3_3_place_gp.def
	python3 scripts/check_top_floorplan.py --def $< --lef $(SLICE_VIEWS)/pac_slice.lef --config flow/pac_top/config.mk

# No SRAM clock pin behind a clock gate, so the SRAMs draw their power in every cycle
check-sram-clocks: $(SYNTH_DIR)/pac_slice/synth.v
	python3 scripts/check_sram_clocks.py $<

# Constraints and taps before routing
early: $(SLICE_RESULTS)/3_3_place_gp.def $(SYNTH_DIR)/pac_top/synth.v
	$(SIGNOFF) run signoff/pac_slice.toml --early $(SLICE_RESULTS)/3_3_place_gp.def
	$(SIGNOFF) run signoff/pac_top.toml --early $(SYNTH_DIR)/pac_top/synth.v

# Testbench, its mutation check and, from RTL freeze on, code coverage, at both levels.
# The two levels run side by side, each on a fixed share of the cores.
BENCH_CORES ?= 6
BENCH_CHECKS = lock,design,bench,mutants,coverage

bench:
	mkdir -p build
	$(SIGNOFF) run -j $(BENCH_CORES) signoff/pac_slice.toml --only $(BENCH_CHECKS) > build/bench_pac_slice.log 2>&1 & slice=$$!; \
	$(SIGNOFF) run -j $(BENCH_CORES) signoff/pac_top.toml --only $(BENCH_CHECKS) > build/bench_pac_top.log 2>&1; top=$$?; \
	wait $$slice; slice=$$?; \
	tail -n 25 build/bench_pac_slice.log build/bench_pac_top.log; \
	[ $$slice -eq 0 ] && [ $$top -eq 0 ]

# Four-state check that no control output is unknown after reset
xcheck: build/xcheck/files.f
	$(call simulate,build/xcheck/files.f,pac_xcheck_tb,1,) > build/xcheck/sim.log 2>&1; status=$$?; \
		tail -3 build/xcheck/sim.log; grep -q '^XCHECK PASS' build/xcheck/sim.log && [ $$status -eq 0 ]

build/xcheck/files.f: design.json FORCE
	mkdir -p $(@D)
	python3 scripts/file_list.py design.json tests/xcheck/pac_xcheck_tb.sv > $@

TOP_CONFIG ?= signoff/pac_top.toml
HANDOFF_VARIANT ?= base
SLICE_SIGNOFF := build/signoff/pac_slice
TOP_SIGNOFF := build/signoff/pac_top
# The top's drop analysis, from its full run or a later power and IR run (TOP_IR=build/signoff/pac_top_ir)
TOP_IR ?= $(TOP_SIGNOFF)

# SLVT share of each level's cells, from the final netlists
check-slvt:
	python3 scripts/check_slvt.py pac_slice=$(SLICE_SIGNOFF)/layout/final.v pac_top=$(TOP_SIGNOFF)/layout/final.v

# Each SRAM's power in the slice's workload run, with the adder of the IR analysis
check-sram-power:
	python3 scripts/check_sram_power.py --table $(SLICE_SIGNOFF)/power/instances.tsv --limits signoff/pac_slice.limits.toml

# Flat timing of the top with its eight slices, every mode at SS and FF (about 10 GB per session),
# on the netlists, parasitics and top SDCs of the hand-off set
flat-timing: $(HANDOFF)/SHA256SUMS
	python3 scripts/flat_timing.py --handoff $(HANDOFF) --config $(TOP_CONFIG) --top pac_top \
		--level pac_slice --out build/checks/flat_timing/pac_top --jobs 2

# Each level holds its own share of the spine-edge budgets: the top's arrivals at the slices'
# pins against the slice's input budgets, and the slice's promised outputs against the top's needs
check-budgets:
	python3 scripts/check_budgets.py --slice-netlist $(SLICE_SIGNOFF)/layout/final.v \
		--slice-spef $(SLICE_SIGNOFF)/parasitics/SS.spef --top-netlist $(TOP_SIGNOFF)/layout/final.v \
		--top-spef $(TOP_SIGNOFF)/parasitics/SS.spef --slice-view $(or $(SLICE_VIEW_LIB),$(SLICE_VIEWS)/pac_slice_slow.lib)

# Targets that neither sign-off nor the checks above measure
check-targets:
	python3 scripts/check_targets.py --slice-netlist $(SLICE_SIGNOFF)/layout/final.v \
		--top-netlist $(TOP_SIGNOFF)/layout/final.v --slice-report $(SLICE_SIGNOFF)/report.json \
		--top-report $(TOP_IR)/report.json --bumps $(TOP_RESULTS)/bump_sources.toml

# The own checks on their damaged inputs
check-cases:
	tests/cases/slvt/run_cases.sh
	tests/cases/sram_power/run_cases.sh
	tests/cases/targets/run_cases.sh
	tests/cases/die_ir/run_cases.sh
	tests/cases/flat_timing/run_cases.sh $(HANDOFF)
	tests/cases/handoff_sdc/run_cases.sh $(HANDOFF) $(SLICE_SIGNOFF)
	tests/cases/budgets/run_cases.sh $(SLICE_SIGNOFF) $(TOP_SIGNOFF) $(SLICE_VIEWS)/pac_slice_slow.lib
	tests/cases/grid/run_cases.sh

# Figures of the documents, from the routed layouts and the sign-off runs' drop analyses
# (0.63 V is the slow corner's supply, at which both analyses run)
FIGURES = doc/figures
picture = QT_QPA_PLATFORM=offscreen PICTURE_ROUTED=1 PICTURE_WIDTH=$(3) PICTURE_DEF=$(1) \
	PICTURE_LEFS="$(4)" PICTURE_FILE=$(CURDIR)/$(2) openroad -exit -no_init flow/scripts/save_picture.tcl > /dev/null

figures:
	$(call picture,$(SLICE_RESULTS)/6_final.def,$(FIGURES)/pac_slice_routed.png,400,)
	$(call picture,$(TOP_RESULTS)/6_final.def,$(FIGURES)/pac_top_routed.png,700,$(SLICE_VIEWS)/pac_slice.lef)
	python3 scripts/ir_map.py $(SLICE_SIGNOFF)/ir/VDD.voltage.csv 0.63 $(FIGURES)/pac_slice_ir_vdd.png --width 240
	python3 scripts/ir_map.py $(SLICE_SIGNOFF)/ir/VSS.voltage.csv 0.63 $(FIGURES)/pac_slice_ir_vss.png --ground --width 240
	python3 scripts/ir_map.py $(TOP_IR)/ir/VDD.voltage.csv 0.63 $(FIGURES)/pac_top_ir_vdd.png --width 300
	python3 scripts/ir_map.py $(TOP_IR)/ir/VSS.voltage.csv 0.63 $(FIGURES)/pac_top_ir_vss.png --ground --width 300
	python3 -B scripts/die_ir_map.py $(SLICE_SIGNOFF) $(TOP_IR) 0.63 $(FIGURES)/pac_die_ir --width 600

# Release 1.2's pictures: the ECO'd slice and its drop maps from its sign-off run
.PHONY: figures-eco
figures-eco:
	$(call picture,$(ECO_RESULTS)/6_final.def,$(FIGURES)/pac_slice_eco_routed.png,400,)
	python3 scripts/ir_map.py $(ECO_SLICE_SIGNOFF)/ir/VDD.voltage.csv 0.63 $(FIGURES)/pac_slice_eco_ir_vdd.png --width 240
	python3 scripts/ir_map.py $(ECO_SLICE_SIGNOFF)/ir/VSS.voltage.csv 0.63 $(FIGURES)/pac_slice_eco_ir_vss.png --ground --width 240

# Sign-off of both levels from a clean checkout, then the project's own checks and the
# hand-off views. The slice goes first, because the top's levels check reads its run. Every
# step runs, and the target fails at the end if any of them did.
OWN_CHECKS = check-floorplan check-m6-bands check-top-floorplan check-sram-clocks \
	scan-sim-pac_slice scan-sim-pac_top check-slvt check-sram-power flat-timing check-budgets check-targets

SIGNOFF_CORES ?= 14
# A run records its figures in runs/signoff.csv. SIGNOFF_FLAGS=--release applies the release
# bars instead, under which nothing may be open and the figures are compared with the record.
# The top's power holds the slices' power only once the slice's whole run has passed, so a
# release goes: make record, make signoff-pac_slice SIGNOFF_FLAGS=--release, make
# record-top-power, make signoff-pac_top SIGNOFF_FLAGS=--release (the record committed after
# each record step).
SIGNOFF_FLAGS ?= --record

.PHONY: signoff signoff-pac_slice signoff-pac_top
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-eco-pac_slice || status=1; \
	$(MAKE) --no-print-directory signoff-eco-pac_top || status=1; \
	exit $$status

signoff-pac_slice: views-pac_slice
	$(SIGNOFF) run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) signoff/pac_slice.toml

# The top's run, then the hand-off views and the own checks, which read both levels' runs
signoff-pac_top: views-pac_slice views-pac_top
	status=0; \
	$(SIGNOFF) run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) signoff/pac_top.toml || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || { echo "own check $$check: FAIL"; status=1; }; done; \
	exit $$status

# Release 1.2: sign-off of both ECO configurations, then the own checks on the ECO'd slice and the
# released top around it. make signoff runs these; release 1.1 stays runnable as signoff-1.1.
ECO_SLICE_SIGNOFF := build/signoff/pac_slice_eco
ECO_TOP_SIGNOFF := build/signoff/pac_top_eco
ECO_HANDOFF := build/handoff_eco
ECO_CHECK_VARS = SLICE_SIGNOFF=$(ECO_SLICE_SIGNOFF) TOP_SIGNOFF=$(ECO_TOP_SIGNOFF) TOP_IR=$(ECO_TOP_SIGNOFF) \
	HANDOFF=$(ECO_HANDOFF) HANDOFF_VARIANT=eco TOP_CONFIG=signoff/pac_top_eco.toml \
	SLICE_VIEW_LIB=$(ECO_VIEWS)/pac_slice_slow.lib SCAN_DIR=build/eco/scan \
	SCAN_NETLIST_pac_slice=build/eco/scan_netlist/pac_slice/final.v \
	SCAN_NETLIST_pac_top='build/eco/scan_netlist/pac_top/final.v build/eco/scan_netlist/pac_slice/final.v'
ECO_OWN_CHECKS = check-floorplan check-m6-bands-eco check-top-floorplan-eco check-sram-clocks-eco check-grid-eco \
	scan-sim-pac_slice scan-sim-pac_top check-slvt check-sram-power flat-timing check-budgets check-targets

build/eco/scan_netlist/pac_slice/final.v: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(@D)
	SCAN_DEF=$(ECO_RESULTS)/6_final.def SCAN_NETLIST=$@ openroad -exit -no_init scripts/scan_netlist.tcl \
		> $(@D)/netlist.log 2>&1 || (tail -20 $(@D)/netlist.log; false)

build/eco/scan_netlist/pac_top/final.v: $(TOP_ECO_RESULTS)/6_final.gds $(ECO_VIEWS)/pac_slice.lef
	mkdir -p $(@D)
	SCAN_DEF=$(TOP_ECO_RESULTS)/6_final.def SCAN_LEFS=$(ECO_VIEWS)/pac_slice.lef SCAN_NETLIST=$@ openroad -exit -no_init scripts/scan_netlist.tcl \
		> $(@D)/netlist.log 2>&1 || (tail -20 $(@D)/netlist.log; false)

.PHONY: check-m6-bands-eco check-top-floorplan-eco check-sram-clocks-eco check-grid-eco eco-scan-netlists
check-m6-bands-eco: $(ECO_VIEWS)/pac_slice.lef
	CHECK_DEF=$(ECO_RESULTS)/6_final.def CHECK_LEF=$(ECO_VIEWS)/pac_slice.lef openroad -exit -no_init scripts/check_m6_bands.tcl

check-top-floorplan-eco: $(TOP_RESULTS)/3_3_place_gp.def $(ECO_VIEWS)/pac_slice.lef
	python3 scripts/check_top_floorplan.py --def $(TOP_RESULTS)/3_3_place_gp.def --lef $(ECO_VIEWS)/pac_slice.lef --config flow/pac_top/config.mk

check-sram-clocks-eco: $(ECO_SLICE_SYNTH)
	python3 scripts/check_sram_clocks.py $<

# The power grid and the M6 reservation: the special nets of the ECO'd slice equal the released ones
check-grid-eco: $(ECO_RESULTS)/6_final.gds
	python3 scripts/compare_special_nets.py $(SLICE_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def

eco-scan-netlists: build/eco/scan_netlist/pac_slice/final.v build/eco/scan_netlist/pac_top/final.v

.PHONY: signoff-eco-pac_slice signoff-eco-pac_top handoff-eco signoff-1.1
signoff-eco-pac_slice: views-eco-pac_slice
	$(SIGNOFF) run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) signoff/pac_slice_eco.toml

signoff-eco-pac_top: views-eco-pac_slice views-eco-pac_top eco-scan-netlists
	status=0; \
	$(SIGNOFF) run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) signoff/pac_top_eco.toml || status=1; \
	$(MAKE) --no-print-directory handoff-eco || status=1; \
	for check in $(ECO_OWN_CHECKS); do $(MAKE) --no-print-directory $(ECO_CHECK_VARS) $$check || { echo "own check $$check: FAIL"; status=1; }; done; \
	exit $$status

handoff-eco: views-eco-pac_slice views-eco-pac_top
	$(MAKE) --no-print-directory handoff HANDOFF=$(ECO_HANDOFF) HANDOFF_VARIANT=eco

signoff-1.1:
	status=0; \
	$(MAKE) --no-print-directory signoff-pac_slice || status=1; \
	$(MAKE) --no-print-directory signoff-pac_top || status=1; \
	exit $$status

# The record's figures alone, from the checks that give them, both levels side by side
RECORD_CHECKS = bench,size,placement,routing,power,slack,constrained,exceptions
RECORD_CORES ?= 7

.PHONY: record record-top-power
record: views-pac_slice views-pac_top
	$(SIGNOFF) run -j $(RECORD_CORES) --only $(RECORD_CHECKS) --record --out build/signoff/pac_slice_record \
		signoff/pac_slice.toml > build/signoff_record_pac_slice.log 2>&1 & slice=$$!; \
	$(SIGNOFF) run -j $(RECORD_CORES) --only $(RECORD_CHECKS) --record --out build/signoff/pac_top_record \
		signoff/pac_top.toml > build/signoff_record_pac_top.log 2>&1; top=$$?; \
	wait $$slice; slice=$$?; tail -n 3 build/signoff_record_pac_slice.log build/signoff_record_pac_top.log; \
	[ $$slice -eq 0 ] && [ $$top -eq 0 ]

# The top's power with the slices' share, and the goal on its own power, once the slice's whole
# run has passed
record-top-power: views-pac_top
	python3 -c "import json,sys; v=json.load(open('$(SLICE_SIGNOFF)/report.json')).get('verdict'); \
		sys.exit(0 if v == 'PASS' else 'record-top-power: the slice run at $(SLICE_SIGNOFF) says %s, not PASS' % v)"
	$(SIGNOFF) run -j $(SIGNOFF_CORES) --only bench,size,placement,power,goals --record --out build/signoff/pac_top_power_record \
		signoff/pac_top.toml

# The same for release 1.2's ECO configurations, with the frozen check's figures
.PHONY: record-eco record-eco-top-power
record-eco: views-eco-pac_slice views-eco-pac_top
	$(SIGNOFF) run -j $(RECORD_CORES) --only $(RECORD_CHECKS),frozen --record --out build/signoff/pac_slice_eco_record \
		signoff/pac_slice_eco.toml > build/signoff_record_pac_slice_eco.log 2>&1 & slice=$$!; \
	$(SIGNOFF) run -j $(RECORD_CORES) --only $(RECORD_CHECKS),frozen --record --out build/signoff/pac_top_eco_record \
		signoff/pac_top_eco.toml > build/signoff_record_pac_top_eco.log 2>&1; top=$$?; \
	wait $$slice; slice=$$?; tail -n 3 build/signoff_record_pac_slice_eco.log build/signoff_record_pac_top_eco.log; \
	[ $$slice -eq 0 ] && [ $$top -eq 0 ]

record-eco-top-power: views-eco-pac_top
	python3 -c "import json,sys; v=json.load(open('$(ECO_SLICE_SIGNOFF)/report.json')).get('verdict'); \
		sys.exit(0 if v == 'PASS' else 'record-eco-top-power: the slice run at $(ECO_SLICE_SIGNOFF) says %s, not PASS' % v)"
	$(SIGNOFF) run -j $(SIGNOFF_CORES) --only bench,size,placement,power,goals --record --out build/signoff/pac_top_eco_power_record \
		signoff/pac_top_eco.toml

$(HANDOFF)/SHA256SUMS:
	$(MAKE) --no-print-directory handoff

# GDS, LEF, Liberty per corner, netlist, SPEF per corner and a stand-alone SDC per mode and
# corner of both levels, from the routed layouts and their sign-off runs
handoff:
	HANDOFF_VARIANT=$(HANDOFF_VARIANT) scripts/handoff.sh $(HANDOFF) build/checks/handoff_sdc$(if $(filter eco,$(HANDOFF_VARIANT)),_eco)

# What CI runs on every landing: the bench of both levels beside the slice's placement
# and the checks that follow it, which run in order
CI_LAYOUT = place-pac_slice check-floorplan check-sram-clocks equiv-placed early xcheck

ci:
	$(MAKE) --no-print-directory -j2 bench-all ci-layout

# Release 1.1's bench, then the ECO configurations'
.PHONY: bench-all
bench-all:
	status=0; \
	$(MAKE) --no-print-directory bench || status=1; \
	$(MAKE) --no-print-directory bench-eco || status=1; \
	exit $$status

ci-layout:
	$(MAKE) --no-print-directory -j1 $(CI_LAYOUT)

clean:
	rm -rf build/*

FORCE:
