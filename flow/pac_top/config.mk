# Top level of the persistent atomic completer: eight hardened slices around the spine

export DESIGN_NAME     = pac_top
export DESIGN_NICKNAME = pac_top
export PLATFORM        = asap7

# Synthesis
export SYNTH_NETLIST_FILES ?= $(DESIGN_DIR)/../../build/synth/pac_top/synth.v
export SDC_FILE            ?= $(DESIGN_DIR)/../../constraints/pac_top_func.sdc
export ASAP7_USE_VT        = LVT RVT SLVT
export CORNER              = WC

# Slice views
export ADDITIONAL_LEFS ?= $(DESIGN_DIR)/../../build/pac_slice/views/pac_slice.lef
export ADDITIONAL_LIBS ?= $(DESIGN_DIR)/../../build/pac_slice/views/pac_slice_slow.lib
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(DESIGN_DIR)/../../build/pac_slice/views/pac_slice_fast.lib

# Floorplan and scan flip-flops
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/../scripts/top_floorplan.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/../scripts/top_scan_swap.tcl
export FOOTPRINT_TCL     = $(DESIGN_DIR)/../scripts/top_slice_place.tcl
export IO_CONSTRAINTS    = $(DESIGN_DIR)/../scripts/top_pin_place.tcl

# Rows are cut wider than half the largest channel, so cells sit in the spine and
# in the port-buffer strips along the north and south edges only.
export MACRO_ROWS_HALO_X = 6.0
export MACRO_ROWS_HALO_Y = 2.16

# Power grid
export PDN_TCL      = $(DESIGN_DIR)/../scripts/top_pdn.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/../scripts/top_bump_sources.tcl

# Placement. Every port gets a buffer beside its pin, by our own script, and those of
# the memory links sit in the rows between the die edge and the slices.
export DONT_BUFFER_PORTS     = 1
# At 0.45 the completion output register settled on column 1's registers and pins in the spine,
# and global routing stayed 603 tracks over there (run 16k); 0.40 left 60 (run 16n). Without the
# placer's buffers, 0.40 left 3 tracks over beside the output register and 0.36 left 1.
export PLACE_DENSITY         = 0.36
# The timing-driven placer keeps none of its own buffers. It made them at its first repair, with
# ideal clocks, no port buffers and the cells still heaped, and run 17 kept 5,155 of them. The
# repair after placement buffers for slew and load instead, and the repairs after the tree
# for timing.
export GPL_KEEP_OVERFLOW     = 0
export PRE_GLOBAL_PLACE_TCL  = $(DESIGN_DIR)/../scripts/top_no_slvt.tcl
export PRE_RESIZE_TCL        = $(DESIGN_DIR)/../scripts/top_no_slvt.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/../scripts/top_scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/../scripts/top_port_buffers.tcl
# Cells off the rows are moved to the nearest row band before each legalizing step
export PRE_DETAIL_PLACE_TCL  = $(DESIGN_DIR)/../scripts/top_row_snap.tcl

# Clock tree, balanced against the slices' own insertion delay
export PRE_CTS_TCL  = $(DESIGN_DIR)/../scripts/top_cts.tcl
export CTS_ARGS     = -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx24_ASAP7_75t_L \
                      -sink_clustering_size 30 -max_skew 40
export SKIP_CTS_REPAIR_TIMING = 1
# Buffers in front of each slice's clock pin after the tree (top_post_cts.tcl). Without the
# placer's buffers the registers' mean clock arrival came 42 ps earlier and the slices' 22 ps.
# With three buffers the memory inputs then took 49 hold buffers, and sign-off still missed
# hold at the fast corner by 7.7 ps on nine paths from ports into the slices; two met it.
export SLICE_CLOCK_DELAY_CELL    = BUFx12_ASAP7_75t_L
export SLICE_CLOCK_DELAY_BUFFERS = 2
export POST_CTS_TCL = $(DESIGN_DIR)/../scripts/top_post_cts.tcl
export TOP_SDC_FILE = $(abspath $(dir $(DESIGN_CONFIG))../../constraints/pac_top_func.sdc)

# Timing repair. Flat timing reads hold inside a slice a few picoseconds worse than
# the slice alone, and the top's paths into the slices rest on their views, so the
# top keeps twice the slice's hold margin.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0

# Routing
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export PRE_GLOBAL_ROUTE_TCL  = $(DESIGN_DIR)/../scripts/top_pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/../scripts/top_global_route.tcl
# The slice's gate to detailed routing serves here too: no overflow is routed.
export SLICE_OVERFLOW_LIMIT  = 0
export POST_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/../scripts/top_detail_route.tcl

# Final report and GDS, with the slices' layout merged
export PRE_FINAL_REPORT_TCL  = $(DESIGN_DIR)/../scripts/top_pre_final.tcl
export POST_FINAL_REPORT_TCL = $(DESIGN_DIR)/../scripts/slice_final.tcl
export ADDITIONAL_GDS ?= $(DESIGN_DIR)/../../build/pac_slice/views/pac_slice.gds
