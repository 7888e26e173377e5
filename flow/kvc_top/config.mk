# Top flow settings

export DESIGN_NAME     = kvc_top
export DESIGN_NICKNAME = kvc_top
export PLATFORM        = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
HOOKS        := $(PROJECT_ROOT)/flow/scripts
export TOP_HOOKS = $(HOOKS)
TOP_VIEWS    ?= $(PROJECT_ROOT)/build/$(DESIGN_NICKNAME)/views
TOP_SRAMS     = fakeram_256x64 fakeram7_64x256 fakeram7_256x256

# Libraries and corners; the partition comes as an abstract and a timing view per corner
export TOP_PARTITION   = kvc_part
export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(foreach sram,$(TOP_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) $(TOP_VIEWS)/$(TOP_PARTITION).lef
export SRAM_LIBS       = $(foreach sram,$(TOP_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(TOP_VIEWS)/$(TOP_PARTITION)_slow.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TOP_VIEWS)/$(TOP_PARTITION)_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TOP_VIEWS)/$(TOP_PARTITION)_fast.lib

# Synthesis is run outside the flow; the netlist arrives as SYNTH_NETLIST_FILES.
export SDC_FILE        = $(PROJECT_ROOT)/constraints/kvc_top.sdc

# Floorplan: die from the partition's size and the region widths
export TOP_WEST_REGION  = 41
export TOP_CHANNEL      = 12
export TOP_EAST_REGION  = 118
export TOP_SOUTH_STRIP  = 10
export TOP_NORTH_STRIP  = 10
export PRE_FLOORPLAN_TCL = $(HOOKS)/top_die.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export REMOVE_ABC_BUFFERS = 0

# Routing layers and their reserve for global routing, kept in the floorplan
export FASTROUTE_TCL     = $(HOOKS)/top_fastroute.tcl

# Macros: partitions in a row, SRAMs in the east region, then pins by interface edge
export MACRO_PLACEMENT_TCL  = $(HOOKS)/top_macros.tcl
export MACRO_PLACE_HALO     = 1 1
export POST_MACRO_PLACE_TCL = $(HOOKS)/top_pins.tcl

# Scan flops, rows outside the partition channels, taps. The scan swap is the partition's own
# hook, which keeps the instances that PART_SCAN_EXCLUDE names out of the chains.
export PRE_TAPCELL_TCL    = $(HOOKS)/kvc_part_scan_swap.tcl
export PART_SCAN_EXCLUDE  = *u_reset_sync*
export TAPCELL_TCL        = $(HOOKS)/top_tapcell.tcl
export MACRO_ROWS_HALO_X  = 1
export MACRO_ROWS_HALO_Y  = 1

# Power grid: M7 to M9 over the whole die, M7 dropping onto the partitions' M6 straps
export PDN_TCL            = $(HOOKS)/top_pdn.tcl
export POST_PDN_TCL       = $(HOOKS)/top_bumps.tcl
export TOP_M7_STRAP_WIDTH  = 0.544
export TOP_M7_STRAP_PITCH  = 5.4
export TOP_M7_STRAP_OFFSET = 2.0
export TOP_M8_STRAP_WIDTH  = 1.6
export TOP_M8_STRAP_PITCH  = 10.8
export TOP_M8_STRAP_OFFSET = 5.0
export TOP_M9_STRAP_WIDTH  = 1.6
export TOP_M9_STRAP_PITCH  = 10.8
export TOP_M9_STRAP_OFFSET = 5.0

# Supply bumps over the whole die, VDD and VSS in turn, each fed on the M9 strap under its pad
export TOP_BUMP_PITCH     = 32.4
export TOP_BUMP_PAD       = 16
export TOP_BUMP_POINTS    = 4
export TOP_BUMP_VOLTAGE   = 0.7
export TOP_BUMP_DIR       = $(PROJECT_ROOT)/build/$(DESIGN_NICKNAME)/bumps

# Placement with the reset synchronizers fixed under their pins and the spare cell clusters fixed
# in the west and east regions and along the north strip, the areas that hold top logic (the
# plan's section Spare cells), then the top's four scan chains stitched by location. The hook
# takes the regions from the partitions' row. The density is kept low because the east region's
# logic between the SRAM columns left a few edges of global routing overflowing at 0.55.
export PRE_GLOBAL_PLACE_TCL   = $(HOOKS)/top_reset_place.tcl
export SPARE_RADIUS      = 40
export SPARE_STEP        = 4
export SPARE_CLOCK       = clk
export SPARE_SCAN_ENABLE = scan_en
export SPARE_TIE_CELL    = TIELOx1_ASAP7_75t_R
export SPARE_CELLS       = SDFHx1_ASAP7_75t_R 2 INVx1_ASAP7_75t_R 3 NAND2x1_ASAP7_75t_R 3 NOR2x1_ASAP7_75t_R 4 \
  AND2x2_ASAP7_75t_R 1 OR2x2_ASAP7_75t_R 1 AND3x1_ASAP7_75t_R 1 AND4x1_ASAP7_75t_R 1 OA21x2_ASAP7_75t_R 1 \
  AO21x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 1
export PLACE_DENSITY          = 0.45
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(HOOKS)/top_scan_stitch.tcl
export TOP_SCAN_FIRST_CHAIN   = 8
export TOP_SCAN_CHAINS        = 4

# Clock tree: trunks from the clock ports along the north strip, trees below the region taps,
# then the regions and the register clock balanced against the partitions. Timing repair after
# the tree runs in the hook, once the constraints are read again against the built tree. The
# clock gates whose registers all capture the lead inputs get a feed of their own, balanced so that
# their earliest register stands the lead time (ps at the balance corner) ahead of the registers'
# mean: the append registers then meet hold against the inputs' minimum delay of 0 with few hold
# buffers, and sign-off's port skew limit of 5% of the period (45 ps) bounds the lead.
export PRE_CTS_TCL            = $(HOOKS)/top_cts_trunk.tcl
export POST_CTS_TCL           = $(HOOKS)/top_cts_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC_FILE           = $(PROJECT_ROOT)/constraints/kvc_top.sdc
export TOP_TRUNK_CELL         = BUFx16f_ASAP7_75t_R
export TOP_TAP_CELL           = BUFx12f_ASAP7_75t_R
export TOP_WEST_CELLS         = u_ingress.*
export TOP_MIDDLE_CELLS       = u_reset_sync.*
export TOP_SRAM_CLOCK_LEVELS  = 2
export TOP_DELAY_CELLS        = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R
export TOP_TRIM_CELLS         = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R \
  BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R
export TOP_BALANCE_CORNER     = slow
export TOP_BALANCE_TOLERANCE  = 5
export TOP_BALANCE_SAMPLE     = 200
export TOP_BALANCE_ROUNDS     = 80
export TOP_SINK_WINDOW        = 30
export TOP_LEAD_INPUTS        = app_valid app_first app_layer[*] app_data[*]
export TOP_LEAD_TIME          = 36
export TOP_LEAD_WINDOW        = 42
# The partitions' notify inputs, which have no hold arc in the partition's view, are held to the
# partition's minimum input delay after the tree with a margin (ps) for the routes to come, and
# again in the routed repair with a margin for sign-off's extraction
export TOP_PART_SDC_FILE      = $(PROJECT_ROOT)/constraints/kvc_part.sdc
export TOP_NOTIFY_MARGIN      = 8
export TOP_ECO_NOTIFY_MARGIN  = 3
# Setup margin of the routed repair, ps: what the flat timing reads worse than the top alone on
# the request port's paths, and a few picoseconds
export TOP_ECO_SETUP_MARGIN   = 30
# Hold uncertainty, ps, that the routed repair gives the sink store SRAMs' clock pins, 0 for the
# constraints' own, which is the clock's hold uncertainty of TOP_SDC_HOLD_UNCERTAINTY ps
export TOP_ECO_SINK_HOLD        = 0
export TOP_SDC_HOLD_UNCERTAINTY = 8
export TOP_NOTIFY_DELAY_CELL  = HB1xp67_ASAP7_75t_R
# Hold repair aims 4 ps past 0 at both corners: sign-off's extraction read the routed hold within
# 1 ps of the flow's (top-21: +15 ps after the routed repair, +14 ps at sign-off), and the margin of
# 10 ps that the flow had used set one or two hold cells on most of the 512 append inputs.
export HOLD_SLACK_MARGIN      = 4

# Buffer that the routed repair puts back at a port whose buffer an earlier repair took away
export TOP_PORT_BUFFER        = BUFx4_ASAP7_75t_R
export SETUP_SLACK_MARGIN     = 0

# Global routing: the make include stops on overflow, and the stage's report stops the flow before
# detailed routing when timing misses by more than these limits (ns)
export POST_GLOBAL_ROUTE_TCL = $(HOOKS)/top_grt_report.tcl
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose
export TOP_GRT_SETUP_LIMIT   = -0.020
export TOP_GRT_HOLD_LIMIT    = -0.010

# Detailed routing and fillers; the kit has no antenna rules, so the antenna steps find nothing.
# The route's report stops the flow while router violations remain.
export POST_DETAIL_ROUTE_TCL        = $(HOOKS)/top_route_check.tcl
export DETAILED_ROUTE_END_ITERATION = 40
export MAX_REPAIR_ANTENNAS_ITER_GRT = 2
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# Final report: M8 and M9 get a resistance. The drop analysis runs in the routed report, fed at
# the bumps, so the flow's own analysis with its default sources is left out.
export PRE_FINAL_REPORT_TCL = $(HOOKS)/top_final.tcl
export PWR_NETS_VOLTAGES    =
export GND_NETS_VOLTAGES    =
