# Tool commands for the Makefile: gatesyn, laypnr, poppy and eqcheck

GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
POPPY ?= poppy
EQCHECK ?= eqcheck

# RTL of each level, as the design descriptions list it
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)
PAC_SLICE_RTL ?= $(call design_files,designs/pac_slice.json)
PAC_TOP_RTL ?= $(call design_files,design.json)

# Synthesis
SYNTH_DIR = build/synth

$(SYNTH_DIR)/pac_slice/synth.v: tools/synth.tcl constraints/pac_slice_func.sdc $(PAC_SLICE_RTL)
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl pac_slice $(@D) -reset rst_n $(PAC_SLICE_RTL) > $(@D)/synth.log 2>&1 \
		|| (tail -20 $(@D)/synth.log; false)
	cat $(@D)/counts.txt

# The top keeps the slice as a black box, and its reset synchronizer needs the set-reset flop.
$(SYNTH_DIR)/pac_top/synth.v: tools/synth.tcl constraints/pac_top_func.sdc $(PAC_TOP_RTL)
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl pac_top $(@D) -reset rst_n -reset hresetn -blackbox pac_slice \
		-allow DFFASRHQNx1_ASAP7_75t_L $(PAC_TOP_RTL) > $(@D)/synth.log 2>&1 \
		|| (tail -20 $(@D)/synth.log; false)
	cat $(@D)/counts.txt

.PHONY: synth synth-pac_slice synth-pac_top
synth: synth-pac_slice synth-pac_top
synth-pac_slice: $(SYNTH_DIR)/pac_slice/synth.v
synth-pac_top: $(SYNTH_DIR)/pac_top/synth.v

# Place and route: the stock flow, run by laypnr, starts from our netlist, which the Makefile copies
# into the results folder as 1_2_yosys.v with the flow's SDC: $(call flow_make,LEVEL) TARGETS.
# The -o words keep the stock flow from synthesizing again.
# The release layouts were built at eight threads, and the placer and router repeat a layout only
# at the thread count that made it.
FLOW_CORES ?= 8
flow_results = $(CURDIR)/build/$(1)/results/asap7/$(1)/base
flow_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_CORES) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_DIR)/$(1)/synth.v \
	-o $(call flow_results,$(1))/1_2_yosys.v -o $(call flow_results,$(1))/1_2_yosys.sdc

# Simulation, four-state: $(call simulate,FILE_LIST,TOP,SEED,PLUSARGS)
simulate = $(POPPY) sim -f $(1) --top $(2) --seed $(3) $(4)

# Equivalence of a netlist with the RTL, with the scan enable held low. NETLIST defaults to the
# synthesized one. Its inner stages guide the proof of any later netlist too: without them the
# placed slice ended undecided after 12 minutes, with them it was proved in 14 seconds. A netlist from the flow has its scan chains
# stitched, so scan_out comes off both sides. eqcheck refuses inputs reached through a link, so
# the job runs in the real build folder with its inputs one folder below.
EQ_DIR ?= $(SYNTH_DIR)/eqcheck
EQ_LIBRARIES = $(foreach vt,LVT RVT SLVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
	SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
	OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz)) \
	$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x128.lib fakeram_256x64.lib)
EQ_REMOVED = $(if $(NETLIST),scan_out)

# $(call equivalence,TOP,NETLIST,RTL,CLOCKS,REFERENCE_FLAGS)
define equivalence
	rm -rf $(EQ_DIR)/$(1) && mkdir -p $(EQ_DIR)/$(1)/in
	$(GATESYN) ref --top $(1) $(addprefix --lib ,$(EQ_LIBRARIES)) $(5) $(addprefix --remove-port ,$(EQ_REMOVED)) \
		-o $(EQ_DIR)/$(1)/in/ref.v --findings $(EQ_DIR)/$(1)/in/ref.findings $(3) > $(EQ_DIR)/$(1)/ref.log 2>&1
	cp $(2) $(EQ_DIR)/$(1)/in/netlist.v
	cp -r $(or $(EQ_STAGES),$(SYNTH_DIR)/$(1)/stages) $(EQ_DIR)/$(1)/in/stages
	tclsh tools/eqcheck_job.tcl $(addprefix -remove ,$(EQ_REMOVED)) $(EQ_DIR)/$(1) $(1) $(4) > $(EQ_DIR)/$(1)/job.yaml
	cd $$(realpath $(EQ_DIR)/$(1)) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -1 run.log; exit $$status
endef

.PHONY: eqcheck eqcheck-pac_slice eqcheck-pac_top
eqcheck: eqcheck-pac_slice eqcheck-pac_top
eqcheck-pac_slice: $(SYNTH_DIR)/pac_slice/synth.v
	$(call equivalence,pac_slice,$(or $(NETLIST),$<),$(PAC_SLICE_RTL),clk)
eqcheck-pac_top: $(SYNTH_DIR)/pac_top/synth.v
	$(call equivalence,pac_top,$(or $(NETLIST),$<),$(PAC_TOP_RTL),clk hclk,--blackbox pac_slice)

# Release 1.2's ECO: the patched slice synthesized with the released settings, and the ECO's
# routed netlist against the patched RTL, guided by that synthesis's stages
ECO_SYNTH_DIR = build/eco/synth
PAC_SLICE_ECO_RTL ?= $(call design_files,designs/pac_slice_eco.json)

$(ECO_SYNTH_DIR)/pac_slice/synth.v: tools/synth.tcl constraints/pac_slice_func.sdc $(PAC_SLICE_ECO_RTL)
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl pac_slice $(@D) -reset rst_n $(PAC_SLICE_ECO_RTL) > $(@D)/synth.log 2>&1 \
		|| (tail -20 $(@D)/synth.log; false)
	cat $(@D)/counts.txt

.PHONY: eqcheck-eco-pac_slice
eqcheck-eco-pac_slice: EQ_DIR = $(ECO_SYNTH_DIR)/eqcheck
eqcheck-eco-pac_slice: EQ_STAGES = $(ECO_SYNTH_DIR)/pac_slice/stages
eqcheck-eco-pac_slice: EQ_REMOVED = scan_out
eqcheck-eco-pac_slice: $(ECO_SYNTH_DIR)/pac_slice/synth.v
	$(call equivalence,pac_slice,$(or $(NETLIST),$(ECO_RESULTS)/6_final.v),$(PAC_SLICE_ECO_RTL),clk)

# The placed slice netlist, scan chains stitched, against the RTL
.PHONY: equiv-placed
equiv-placed: $(call flow_results,pac_slice)/3_3_place_gp.def
	$(MAKE) eqcheck-pac_slice NETLIST=$(call flow_results,pac_slice)/3_3_place_gp.v

# ---------------------------------------------------------------------------
# Slice back end: clock tree to GDS, and the hand-off views
#
# Hold repair may use the kit's delay cells HB1 to HB4, which the platform bars with all
# its other fractional-drive cells. The scan links alone take about 10,000 hold cells.
# DFFHQx4 stays barred, because it has no scan twin.
SLICE_DONT_USE = *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* INV*xp*_ASAP7* MAJ*xp*_ASAP7* \
	NAND*xp*_ASAP7* NOR*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4*
slice_flow = $(call flow_make,pac_slice) DONT_USE_CELLS='$(SLICE_DONT_USE)'

# $(call slice_view,VIEW,CORNER,FOLDER): the abstract (VIEW lef) or the timing model of
# one corner (VIEW timing; slow, fast or typ), each in a session of its own
slice_view = VIEW=$(1) VIEWS_DIR=$(CURDIR)/$(3) $(slice_flow) CORNERS=$(2) \
	run RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_views.tcl RUN_LOG_NAME_STEM=views_$(1)_$(2)

# The top uses the same cells as the slice's repair
# and makes no repair for crosstalk, which sign-off does not check (top_crosstalk.tcl)
top_flow = $(call flow_make,pac_top) DONT_USE_CELLS='$(SLICE_DONT_USE)' \
	POST_SYNTH_TCL=$(CURDIR)/tools/top_crosstalk.tcl
