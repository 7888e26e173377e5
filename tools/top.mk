# Top level flow

TOP           := kvc_top
TOP_BUILD     := $(abspath build/$(TOP))
TOP_CONFIG    := $(abspath flow/$(TOP)/config.mk)
TOP_THREADS   ?= 4
TOP_CPUS      ?= 3-6
TOP_PIN       := taskset -c $(TOP_CPUS)
TOP_PLATFORM  := $(FLOW_HOME)/platforms/asap7
TOP_VIEWS     := $(TOP_BUILD)/views
TOP_RESULTS   := $(TOP_BUILD)/orfs/results/asap7/$(TOP)/base
TOP_RTL       := $(sort $(wildcard rtl/*.v))
TOP_SRAMS     := fakeram_256x64 fakeram7_64x256 fakeram7_256x256
TOP_LAYPNR     = $(TOP_PIN) laypnr -threads $(TOP_THREADS) -exit -no_init -no_splash

# The partition as placed by its own flow. While its flow runs again the file is missing, and the
# views stay as they are; a copy is taken first, so that a new run can't pull it away midway.
TOP_PART_DB   ?= $(abspath build/kvc_part/orfs/results/asap7/kvc_part/base/3_5_place_dp.odb)

# Flops without a scan twin and latches are barred; the flow swaps DFFHQN for SDFH by odb.
TOP_SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
TOP_FLOW_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*

TOP_ORFS = $(TOP_PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD)/orfs NUM_CORES=$(TOP_THREADS) \
  OPENROAD_EXE=$(shell command -v laypnr) SYNTH_NETLIST_FILES=$(TOP_BUILD)/synth.v \
  DONT_USE_CELLS="$(TOP_FLOW_DONT_USE)" TOP_VIEWS=$(TOP_VIEWS)
top_variable = $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD)/orfs print-$(1) | sed 's/^$(1): //')

TOP_SLOW_CELLS = $(call top_variable,WC_NLDM_LIB_FILES)
TOP_TYPICAL_CELLS = $(call top_variable,TC_NLDM_LIB_FILES)
TOP_FAST_CELLS = $(call top_variable,BC_NLDM_LIB_FILES)
TOP_SRAM_LIBS  = $(foreach sram,$(TOP_SRAMS),$(TOP_PLATFORM)/lib/NLDM/$(sram).lib)
TOP_SRAM_LEFS  = $(foreach sram,$(TOP_SRAMS),$(TOP_PLATFORM)/lef/$(sram).lef)
TOP_CELL_LEFS  = $(TOP_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(TOP_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef
TOP_TECH_LEF   = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef

top_view = PLATFORM_DIR=$(TOP_PLATFORM) TOP_PART_DB=$(TOP_VIEWS)/kvc_part_placed.odb TOP_VIEW_SDC=$(TOP_VIEWS)/kvc_part_views.sdc \
  TOP_VIEW_CORNER=$(1) TOP_VIEW_LIB=$(TOP_VIEWS)/kvc_part_$(1).lib \
  TOP_VIEW_LIBS="$(2) $(TOP_PLATFORM)/lib/NLDM/fakeram_256x128.lib"

.PHONY: top-views top-synth top-floorplan top-place top-report top-picture top-early top-clean

# Partition views: abstract and one timing view a corner, each corner in a session of its own.
# The views' SDC leaves out the driving cells, which would count into every arc.
top-views: $(TOP_VIEWS)/views.done
$(TOP_VIEWS)/views.done: $(wildcard $(TOP_PART_DB)) constraints/kvc_part.sdc flow/scripts/top_part_views.tcl
	@if [ ! -f $(TOP_PART_DB) ] ; then \
	  echo "top-views: $(TOP_PART_DB) is missing, the views stay as they are" ; \
	  test -f $(TOP_VIEWS)/kvc_part.lef ; exit $$? ; \
	fi
	mkdir -p $(TOP_VIEWS)
	cp $(TOP_PART_DB) $(TOP_VIEWS)/kvc_part_placed.odb
	grep -v set_driving_cell constraints/kvc_part.sdc > $(TOP_VIEWS)/kvc_part_views.sdc
	$(call top_view,slow,$(TOP_SLOW_CELLS)) TOP_VIEW_LEF=$(TOP_VIEWS)/kvc_part.lef \
	  $(TOP_LAYPNR) flow/scripts/top_part_views.tcl > $(TOP_VIEWS)/views_slow.log 2>&1 \
	  || { tail -20 $(TOP_VIEWS)/views_slow.log ; exit 1 ; }
	$(call top_view,typical,$(TOP_TYPICAL_CELLS)) \
	  $(TOP_LAYPNR) flow/scripts/top_part_views.tcl > $(TOP_VIEWS)/views_typical.log 2>&1 \
	  || { tail -20 $(TOP_VIEWS)/views_typical.log ; exit 1 ; }
	$(call top_view,fast,$(TOP_FAST_CELLS)) \
	  $(TOP_LAYPNR) flow/scripts/top_part_views.tcl > $(TOP_VIEWS)/views_fast.log 2>&1 \
	  || { tail -20 $(TOP_VIEWS)/views_fast.log ; exit 1 ; }
	grep -h '^Views:' $(TOP_VIEWS)/views_*.log
	touch $@

# Synthesis with the partition as a black box timed by its slow view
top-synth: $(TOP_BUILD)/synth.v
$(TOP_BUILD)/synth.v: $(TOP_RTL) constraints/$(TOP).sdc tools/synth_$(TOP).tcl tools/top.mk $(TOP_VIEWS)/views.done
	mkdir -p $(TOP_BUILD)/synth
	TOP_SYNTH_DIR=$(TOP_BUILD)/synth TOP_NETLIST=$@ TOP_THREADS=$(TOP_THREADS) \
	TOP_SYNTH_DONT_USE="$(TOP_SYNTH_DONT_USE)" \
	TOP_SLOW_LIBS="$(TOP_SLOW_CELLS) $(TOP_SRAM_LIBS) $(TOP_VIEWS)/kvc_part_slow.lib" \
	TECH_LEF=$(TOP_TECH_LEF) PLATFORM_DIR=$(TOP_PLATFORM) \
	TOP_LEFS="$(TOP_CELL_LEFS) $(TOP_SRAM_LEFS) $(TOP_VIEWS)/kvc_part.lef" \
	TOP_RTL_FILES="$(abspath $(TOP_RTL))" TOP_SDC=$(abspath constraints/$(TOP).sdc) \
	  $(TOP_PIN) gatesyn tools/synth_$(TOP).tcl > $(TOP_BUILD)/synth/synth.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/synth/synth.log ; exit 1 ; }
	grep -E '^(cells|registers|area|worst slack|total negative)' $(TOP_BUILD)/synth/synth.log

# Floorplan: die, partitions and SRAMs, pins, scan flops, rows and taps, power grid
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_BUILD)/synth.v $(TOP_CONFIG) \
    $(addprefix flow/scripts/,top_die.tcl top_macros.tcl top_pins.tcl kvc_part_scan_swap.tcl top_tapcell.tcl top_pdn.tcl)
	rm -rf $(TOP_BUILD)/orfs
	$(TOP_ORFS) do-yosys do-1_synth do-2_1_floorplan do-2_2_floorplan_macro \
	  do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# Placement: global placement, scan chains, port buffers and repair of slew and load, legal
# placement, then a round of timing repair on the placed cells
top-place: $(TOP_RESULTS)/3_6_place_repair_timing.odb
$(TOP_RESULTS)/3_6_place_repair_timing.odb: $(TOP_RESULTS)/2_floorplan.odb flow/scripts/top_reset_place.tcl \
    flow/scripts/top_scan_stitch.tcl
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
	  do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing

# Timing at the slow corner with the partition's view, and the placed DEF
top-report: $(TOP_BUILD)/placed.def
$(TOP_BUILD)/placed.def: $(TOP_RESULTS)/3_6_place_repair_timing.odb flow/scripts/top_report.tcl
	PLATFORM_DIR=$(TOP_PLATFORM) TOP_REPORT_DB=$< TOP_REPORT_SDC=$(abspath constraints/$(TOP).sdc) \
	TOP_REPORT_LIBS="$(TOP_SLOW_CELLS) $(TOP_SRAM_LIBS) $(TOP_VIEWS)/kvc_part_slow.lib" TOP_REPORT_DEF=$@ \
	  $(TOP_LAYPNR) flow/scripts/top_report.tcl > $(TOP_BUILD)/placed_report.txt 2>&1 \
	  || { tail -20 $(TOP_BUILD)/placed_report.txt ; exit 1 ; }
	grep -E '^(Report:|tns|wns|worst slack)' $(TOP_BUILD)/placed_report.txt

# Picture of the placed top, drawn in detail and scaled down to 1,300 pixels
top-picture: runs/$(TOP)_placed.png
runs/$(TOP)_placed.png: $(TOP_BUILD)/placed.def flow/scripts/top_picture.tcl
	QT_QPA_PLATFORM=offscreen TOP_PICTURE=$(TOP_BUILD)/placed_full.png TOP_PICTURE_DEF=$< \
	TOP_PICTURE_TECH_LEF=$(TOP_TECH_LEF) TOP_PICTURE_LEFS="$(TOP_CELL_LEFS) $(TOP_SRAM_LEFS) $(TOP_VIEWS)/kvc_part.lef" \
	  $(TOP_PIN) openroad -no_splash -no_init -exit flow/scripts/top_picture.tcl > $(TOP_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/picture.log ; exit 1 ; }
	convert $(TOP_BUILD)/placed_full.png -resize 1300x $@

# Early sign-off on the placed DEF
top-early: $(TOP_BUILD)/placed.def
	signoff run signoff/$(TOP).toml --early $< --out build/signoff_early_top

top-clean:
	rm -rf $(TOP_BUILD)
