# Slice of the persistent atomic completer

export DESIGN_NAME = pac_slice
export DESIGN_NICKNAME = pac_slice
export PLATFORM = asap7
export NUM_CORES = 4

# Synthesis
export SYNTH_NETLIST_FILES ?= $(abspath $(dir $(DESIGN_CONFIG))../../build/synth/pac_slice/synth.v)
export SDC_FILE = $(abspath $(dir $(DESIGN_CONFIG))../../constraints/pac_slice_func.sdc)
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Libraries and corners
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export CORE_UTILIZATION = 53
# The outline of the RTL freeze (release 1.0). Release 1.1's netlist, 66 flip-flops smaller,
# came out 0.2% smaller at 53% (runs 18a to 18d), which changed the top's floorplan too.
export SLICE_CORE_SIZE = 135.972 217.620
export CORE_ASPECT_RATIO = 1.6
export CORE_MARGIN = 1.0
export PRE_FLOORPLAN_TCL = $(dir $(DESIGN_CONFIG))../scripts/floorplan.tcl
export POST_FLOORPLAN_TCL = $(dir $(DESIGN_CONFIG))../scripts/scan_swap.tcl

# Macros
export MACRO_PLACEMENT_TCL = $(dir $(DESIGN_CONFIG))../scripts/macro_place.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export SLICE_PAIR_HALO = $(MACRO_ROWS_HALO_X)

# Power grid
export PRE_PDN_TCL = $(dir $(DESIGN_CONFIG))../scripts/m6_reserve.tcl
export PDN_TCL = $(dir $(DESIGN_CONFIG))../scripts/pdn_slice.tcl
export POST_PDN_TCL = $(dir $(DESIGN_CONFIG))../scripts/slice_pdn_trim.tcl

# Placement
export PLACE_DENSITY = 0.58
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(dir $(DESIGN_CONFIG))../scripts/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(dir $(DESIGN_CONFIG))../scripts/pin_place.tcl
export POST_GLOBAL_PLACE_TCL = $(dir $(DESIGN_CONFIG))../scripts/write_placed_def.tcl

# Routing layers: the slice owns M1 to M6, less the reserved M6 bands
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# Clock tree. BUFx12 leaves keep the register clock slew well under sign-off's
# 60 ps, and the skew bound holds the port registers within sign-off's window
# around the mean arrival.
export PRE_CTS_TCL = $(dir $(DESIGN_CONFIG))../scripts/slice_cts.tcl
export CTS_ARGS = -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx24_ASAP7_75t_L \
                  -sink_clustering_size 30 -max_skew 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(dir $(DESIGN_CONFIG))../scripts/slice_post_cts.tcl
export SLICE_SDC_FILE := $(SDC_FILE)

# Timing repair after the tree and at global routing. The hold margin is the
# few picoseconds that flat timing at the top reads worse than the slice alone.
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 0

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(dir $(DESIGN_CONFIG))../scripts/slice_pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(dir $(DESIGN_CONFIG))../scripts/slice_global_route.tcl
# The hold buffers at the memory pins and the strap pairs kept over the middle SRAM
# pair leave one track over the adjusted capacity on three to six gcell edges, each
# with free tracks left (runs 10 to 12). Up to ten such tracks go on to detailed
# routing, which must then end with no violation.
export SLICE_OVERFLOW_LIMIT = 10
export POST_DETAIL_ROUTE_TCL = $(dir $(DESIGN_CONFIG))../scripts/slice_detail_route.tcl

# Final report
export POST_FINAL_REPORT_TCL = $(dir $(DESIGN_CONFIG))../scripts/slice_final.tcl
