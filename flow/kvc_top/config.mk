# Top flow settings

export DESIGN_NAME     = kvc_top
export DESIGN_NICKNAME = kvc_top
export PLATFORM        = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
HOOKS        := $(PROJECT_ROOT)/flow/scripts
TOP_VIEWS    ?= $(PROJECT_ROOT)/build/kvc_top/views
TOP_SRAMS     = fakeram_256x64 fakeram7_64x256 fakeram7_256x256

# Libraries and corners; the partition comes as an abstract and a timing view per corner
export ASAP7_USE_VT    = RVT LVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(foreach sram,$(TOP_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) $(TOP_VIEWS)/kvc_part.lef
export SRAM_LIBS       = $(foreach sram,$(TOP_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(TOP_VIEWS)/kvc_part_slow.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TOP_VIEWS)/kvc_part_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TOP_VIEWS)/kvc_part_fast.lib

# Synthesis is run outside the flow; the netlist arrives as SYNTH_NETLIST_FILES.
export SDC_FILE        = $(PROJECT_ROOT)/constraints/kvc_top.sdc

# Floorplan: die from the partition's size and the region widths
export TOP_WEST_REGION  = 25
export TOP_CHANNEL      = 12
export TOP_EAST_REGION  = 90
export TOP_SOUTH_STRIP  = 10
export TOP_NORTH_STRIP  = 10
export PRE_FLOORPLAN_TCL = $(HOOKS)/top_die.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export REMOVE_ABC_BUFFERS = 0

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
export TOP_M7_STRAP_PITCH = 10.8
export TOP_M8_STRAP_PITCH = 21.6
export TOP_M9_STRAP_PITCH = 21.6

# Placement with the reset synchronizers fixed under their pins, then the top's four scan
# chains stitched by location
export PRE_GLOBAL_PLACE_TCL   = $(HOOKS)/top_reset_place.tcl
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(HOOKS)/top_scan_stitch.tcl
export TOP_SCAN_FIRST_CHAIN   = 8
export TOP_SCAN_CHAINS        = 4
