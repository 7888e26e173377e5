# Partition flow settings

export DESIGN_NAME     = kvc_part
export DESIGN_NICKNAME = kvc_part
export PLATFORM        = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
HOOKS        := $(PROJECT_ROOT)/flow/scripts

# Libraries and corners
export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis is run outside the flow; the netlist arrives as SYNTH_NETLIST_FILES.
export SDC_FILE        = $(PROJECT_ROOT)/constraints/kvc_part.sdc

# Floorplan: core sized from the netlist, then banks and scan flops
export PART_UTILIZATION   = 0.54
export PART_BAND_HEIGHT   = 42
export PRE_FLOORPLAN_TCL  = $(HOOKS)/kvc_part_core.tcl
export POST_FLOORPLAN_TCL = $(HOOKS)/kvc_part_floorplan.tcl
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M6
export REMOVE_ABC_BUFFERS = 0

# Halos: no rows within 1 um of a bank, and a soft keep-off of 2 um
export MACRO_ROWS_HALO_X  = 1.0
export MACRO_ROWS_HALO_Y  = 1.0
export MACRO_PLACE_HALO   = 2 2

# Taps and scan flops
export PRE_TAPCELL_TCL    = $(HOOKS)/kvc_part_scan_swap.tcl
export PART_SCAN_EXCLUDE  = *u_sync*

# Power grid, then pins on the tracks that the straps leave free
export PDN_TCL              = $(HOOKS)/kvc_part_pdn.tcl
export POST_PDN_TCL         = $(HOOKS)/kvc_part_pins.tcl
export PART_M6_STRAP_WIDTH  = 0.288
export PART_M6_STRAP_PITCH  = 5.376
export PART_M6_STRAP_OFFSET = 2.4
export PART_M5_STRAP_OFFSET = 2.7

# Placement, then scan chains stitched by location; the make include adds its own settings
# ahead of global placement and resizing
# Spare cell clusters, fixed after the first placement and ahead of global placement, so that
# every free row lies within the radius of one (the plan's section Spare cells). The hook keeps
# their anchors out of the band between the bank rows, less this margin (um) along each row.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HOOKS)/kvc_part_spares.tcl
export SPARE_RADIUS      = 30
export SPARE_BAND_MARGIN = $(MACRO_ROWS_HALO_Y)
export SPARE_STEP        = 4
export SPARE_CLOCK       = clk
export SPARE_SCAN_ENABLE = scan_en
export SPARE_TIE_CELL    = TIELOx1_ASAP7_75t_R
export SPARE_CELLS       = SDFHx1_ASAP7_75t_R 2 INVx1_ASAP7_75t_R 3 NAND2x1_ASAP7_75t_R 3 NOR2x1_ASAP7_75t_R 4 \
  AND2x2_ASAP7_75t_R 1 OR2x2_ASAP7_75t_R 1 AND3x1_ASAP7_75t_R 1 AND4x1_ASAP7_75t_R 1 OA21x2_ASAP7_75t_R 1 \
  AO21x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 1

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(HOOKS)/kvc_part_scan_stitch.tcl
export PART_SCAN_CHAINS       = 2
export PART_SCAN_STRIP        = 10

# Repair after placement
export POST_RESIZE_TCL        = $(HOOKS)/kvc_part_repair.tcl

# Clock tree: the tree builder's own options come from the make include. Timing repair after the
# tree runs in the hook, once the constraints are read again against the built tree.
export PRE_CTS_TCL            = $(HOOKS)/kvc_part_cts.tcl
export POST_CTS_TCL           = $(HOOKS)/kvc_part_post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PART_SDC_FILE          = $(PROJECT_ROOT)/constraints/kvc_part.sdc
export PART_PORT_VIEW_TCL     = $(HOOKS)/kvc_part_port_view.tcl
export PART_FEEDTHROUGHS_TCL  = $(HOOKS)/kvc_part_feedthroughs.tcl
export PART_FEED_BUFFER       = BUFx16f_ASAP7_75t_L
export PART_FEED_TAP_BUFFER   = BUFx6f_ASAP7_75t_L
export PART_CLOCK_BUFFER      = BUFx12f_ASAP7_75t_L
export PART_CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
# Hold margin of the repair after the tree, on placement estimates; the repair on the global routes
# takes 2 ps (the laypnr hook of global routing), as the routed repair does
export HOLD_SLACK_MARGIN      = 5
export SETUP_SLACK_MARGIN     = 0

# Global routing, judged before detailed routing: no overflow, and setup no worse than this
export PART_GRT_TCL         = $(HOOKS)/kvc_part_grt.tcl
export PART_M5_ADJUSTMENT   = 0.15
export PART_M6_ADJUSTMENT   = 0.10
export POST_GLOBAL_ROUTE_TCL = $(HOOKS)/kvc_part_grt_report.tcl
export PART_GRT_MIN_SLACK    = -100

# Detailed routing and fill; the kit has no antenna rules, so the antenna steps find nothing
export DETAILED_ROUTE_END_ITERATION = 40
export POST_DETAIL_ROUTE_TCL        = $(HOOKS)/kvc_part_route_close.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 2
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
export SKIP_REPORT_METRICS          = 1

# Routed repair: a hold margin of its own, small, so that only real misses get new buffers, and
# a setup margin that keeps a few picoseconds in hand for sign-off's extraction
export PART_ECO_HOLD_MARGIN  = 2
export PART_ECO_SETUP_MARGIN = 4
export PART_PORT_BUFFER     = BUFx4_ASAP7_75t_L
