# Top level flow

TOP           := kvc_top$(PART_SUFFIX)
TOP_BUILD     ?= $(abspath build/$(TOP))
TOP_CONFIG    := $(abspath flow/$(TOP)/config.mk)
TOP_CONFIGS   := $(sort $(abspath flow/kvc_top/config.mk) $(TOP_CONFIG))
TOP_THREADS   ?= 4
TOP_CPUS      ?= 3-6
TOP_PIN       := taskset -c $(TOP_CPUS)
TOP_PLATFORM  := $(FLOW_HOME)/platforms/asap7
TOP_VIEWS     := $(TOP_BUILD)/views
TOP_STAMPS    := $(TOP_BUILD)/stamps
TOP_WORK      := $(TOP_BUILD)/orfs
TOP_RESULTS   := $(TOP_WORK)/results/asap7/$(TOP)/base
TOP_ECO       := $(TOP_WORK)/results/asap7/$(TOP)/eco
TOP_RTL       := $(sort $(wildcard rtl/*.v))
TOP_SRAMS     := fakeram_256x64 fakeram7_64x256 fakeram7_256x256
TOP_LAYPNR     = $(TOP_PIN) laypnr -threads $(TOP_THREADS) -exit -no_init -no_splash
TOP_OPENROAD   = QT_QPA_PLATFORM=offscreen $(TOP_PIN) openroad -threads $(TOP_THREADS) -no_splash -no_init -exit

# Partition views. The routed views and GDS replace the placed views as soon as all of them are
# there; until then the views are written from the placed database. Either source is copied first,
# so that a new run of the partition can't pull it away midway.
TOP_PART_DB      ?= $(abspath build/$(PART)/orfs/results/asap7/$(PART)/base/3_5_place_dp.odb)
TOP_ROUTED_VIEWS ?= $(abspath build/$(PART)/views)
TOP_ROUTED_GDS   ?= $(abspath build/$(PART)/final.gds)
TOP_ROUTED_FILES := $(addprefix $(TOP_ROUTED_VIEWS)/$(PART),.lef _slow.lib _typical.lib _fast.lib _fast.mean) $(TOP_ROUTED_GDS)
TOP_VIEW_SOURCE  := $(if $(filter-out $(wildcard $(TOP_ROUTED_FILES)),$(TOP_ROUTED_FILES)),$(if $(wildcard $(TOP_PART_DB)),placed,kept),routed)
TOP_VIEW_INPUTS  := flow/scripts/top_lef_outline.tcl $(if $(filter routed,$(TOP_VIEW_SOURCE)),$(TOP_ROUTED_FILES),\
                    $(if $(filter placed,$(TOP_VIEW_SOURCE)),$(TOP_PART_DB) constraints/kvc_part.sdc flow/scripts/top_part_views.tcl))
TOP_VIEW_FILES   := $(addprefix $(TOP_VIEWS)/$(PART),.lef _slow.lib _typical.lib _fast.lib)

# laypnr's tree builder spends skew on timing unless the skew is bounded.
TOP_CTS_ARGS := -sink_clustering_enable -repair_clock_nets -max_skew 20

# Flops without a scan twin and latches are barred; the flow swaps DFFHQN for SDFH by odb. As in
# the partition, the flow frees the delay cells HB1xp67 to HB4xp67 for hold repair.
TOP_SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* *_ASAP7_75t_SL
TOP_FLOW_DONT_USE  := *x1p*_ASAP7* $(FLOW_WEAK_CELLS) ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* $(FLOW_SLVT_BARRED)

TOP_ORFS = $(TOP_PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_THREADS) \
  OPENROAD_EXE=$(shell command -v laypnr) SYNTH_NETLIST_FILES=$(TOP_BUILD)/synth.v \
  DONT_USE_CELLS="$(TOP_FLOW_DONT_USE)" FILL_CELLS="$(FLOW_FILL_CELLS)" TOP_VIEWS=$(TOP_VIEWS) PRE_GLOBAL_PLACE_SKIP_IO_TCL=$(abspath tools/kvc_top_laypnr.tcl) \
  PRE_GLOBAL_ROUTE_TCL=$(abspath tools/kvc_top_grt_laypnr.tcl) LAYPNR_REPAIR_TCL=$(abspath tools/laypnr_repair.tcl)
top_variable = $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) print-$(1) | sed 's/^$(1): //')

TOP_SLOW_CELLS = $(call top_variable,WC_NLDM_LIB_FILES)
TOP_TYPICAL_CELLS = $(call top_variable,TC_NLDM_LIB_FILES)
TOP_FAST_CELLS = $(call top_variable,BC_NLDM_LIB_FILES)
TOP_SRAM_LIBS  = $(foreach sram,$(TOP_SRAMS),$(TOP_PLATFORM)/lib/NLDM/$(sram).lib)
TOP_SRAM_LEFS  = $(foreach sram,$(TOP_SRAMS),$(TOP_PLATFORM)/lef/$(sram).lef)
TOP_CELL_LEFS  = $(foreach vt,R L SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TOP_TECH_LEF   = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef

top_view = PLATFORM_DIR=$(TOP_PLATFORM) TOP_PART_DB=$(TOP_VIEWS)/$(PART)_placed.odb TOP_VIEW_SDC=$(TOP_VIEWS)/$(PART)_views.sdc \
  TOP_VIEW_CORNER=$(1) TOP_VIEW_LIB=$(TOP_VIEWS)/$(PART)_$(1).lib \
  TOP_VIEW_LIBS="$(2) $(TOP_PLATFORM)/lib/NLDM/fakeram_256x128.lib"

# Keys: a stage runs again when the hash of its inputs' content changes, not their dates or paths. Each key
# file is rewritten only when its hash differs, so make sees a change only then.
define top_key
$(TOP_STAMPS)/$(1).key: $(2) FORCE
	@mkdir -p $(TOP_STAMPS)
	@set -o pipefail ; sha256sum $(2) | cut -d ' ' -f 1 > $$@.new && echo '$(3)' >> $$@.new
	@if cmp -s $$@.new $$@ ; then rm $$@.new ; else mv $$@.new $$@ ; echo "top $(1): inputs changed" ; fi
endef

TOP_FLOORPLAN_HOOKS := $(addprefix flow/scripts/,top_die.tcl top_macros.tcl top_pins.tcl kvc_part_scan_swap.tcl \
  top_tapcell.tcl top_pdn.tcl top_bumps.tcl top_fastroute.tcl)

$(eval $(call top_key,views,$(TOP_VIEW_INPUTS),$(TOP_VIEW_SOURCE)))
$(eval $(call top_key,synth,$(TOP_VIEW_FILES) $(TOP_RTL) constraints/kvc_top.sdc tools/synth_kvc_top.tcl,$(strip $(TOP_SYNTH_DONT_USE) $(RTL_DEFINES))))
$(eval $(call top_key,floorplan,$(TOP_STAMPS)/synth.key $(TOP_CONFIGS) $(TOP_FLOORPLAN_HOOKS),$(TOP_FLOW_DONT_USE) $(FLOW_FILL_CELLS)))
$(eval $(call top_key,place,$(TOP_STAMPS)/floorplan.key flow/scripts/top_reset_place.tcl flow/scripts/spare_cells.tcl \
  flow/scripts/top_scan_stitch.tcl \
  tools/kvc_top_laypnr.tcl,))
$(eval $(call top_key,cts,$(TOP_STAMPS)/place.key flow/scripts/top_cts_trunk.tcl flow/scripts/top_cts_balance.tcl \
  flow/scripts/top_summary.tcl flow/scripts/scan_order.tcl flow/scripts/top_notify_hold.tcl tools/laypnr_repair.tcl \
  constraints/kvc_top.sdc constraints/kvc_part.sdc,$(TOP_CTS_ARGS)))
$(eval $(call top_key,grt,$(TOP_STAMPS)/cts.key flow/scripts/top_grt_report.tcl tools/kvc_top_grt_laypnr.tcl,))
$(eval $(call top_key,route,$(TOP_STAMPS)/grt.key flow/scripts/top_route_check.tcl,))
$(eval $(call top_key,eco,$(TOP_STAMPS)/route.key flow/scripts/top_eco.tcl flow/scripts/top_notify_hold.tcl \
  flow/scripts/cut_resistance.tcl,))
$(eval $(call top_key,final,$(TOP_STAMPS)/eco.key flow/scripts/top_final.tcl flow/scripts/top_routed_report.tcl constraints/kvc_top_shift.sdc,))
$(eval $(call top_key,gds,$(TOP_STAMPS)/final.key $(TOP_VIEWS)/$(PART).gds flow/scripts/top_gds_merge.py,))
$(eval $(call top_key,routed_picture,$(TOP_STAMPS)/final.key flow/scripts/top_picture.tcl,))

.PHONY: top-views top-synth top-floorplan top-place top-report top-picture top-early top-cts top-grt \
  top-route top-eco top-final top-gds top-routed-picture top-bumps-check top-signoff top-all top-clean

# Partition views, each timing view in a session of its own. The placed views' SDC leaves out the
# driving cells, which would count into every arc. The top takes the abstract with its obstructions
# cut back to the block's outline.
top-views: $(TOP_STAMPS)/views.done
$(TOP_VIEW_FILES) $(TOP_VIEWS)/$(PART).gds: $(TOP_STAMPS)/views.done ;
$(TOP_STAMPS)/views.done: $(TOP_STAMPS)/views.key
ifeq ($(TOP_VIEW_SOURCE),kept)
	@echo "top-views: $(TOP_PART_DB) is missing, the views stay as they are"
	test -f $(TOP_VIEWS)/$(PART).lef
else
	rm -rf $(TOP_VIEWS)
	mkdir -p $(TOP_VIEWS)
ifeq ($(TOP_VIEW_SOURCE),routed)
	@echo "top-views: routed partition views from $(TOP_ROUTED_VIEWS) and $(TOP_ROUTED_GDS)"
	cp $(filter-out $(TOP_ROUTED_GDS),$(TOP_ROUTED_FILES)) $(TOP_VIEWS)/
	cp $(TOP_ROUTED_GDS) $(TOP_VIEWS)/$(PART).gds
	mv $(TOP_VIEWS)/$(PART).lef $(TOP_VIEWS)/$(PART)_abstract.lef
else
	@echo "top-views: placed partition views from $(TOP_PART_DB)"
	cp $(TOP_PART_DB) $(TOP_VIEWS)/$(PART)_placed.odb
	grep -v set_driving_cell constraints/kvc_part.sdc > $(TOP_VIEWS)/$(PART)_views.sdc
	$(call top_view,slow,$(TOP_SLOW_CELLS)) TOP_VIEW_LEF=$(TOP_VIEWS)/$(PART)_abstract.lef \
	  $(TOP_LAYPNR) flow/scripts/top_part_views.tcl > $(TOP_VIEWS)/views_slow.log 2>&1 \
	  || { tail -20 $(TOP_VIEWS)/views_slow.log ; exit 1 ; }
	$(call top_view,typical,$(TOP_TYPICAL_CELLS)) \
	  $(TOP_LAYPNR) flow/scripts/top_part_views.tcl > $(TOP_VIEWS)/views_typical.log 2>&1 \
	  || { tail -20 $(TOP_VIEWS)/views_typical.log ; exit 1 ; }
	$(call top_view,fast,$(TOP_FAST_CELLS)) \
	  $(TOP_LAYPNR) flow/scripts/top_part_views.tcl > $(TOP_VIEWS)/views_fast.log 2>&1 \
	  || { tail -20 $(TOP_VIEWS)/views_fast.log ; exit 1 ; }
	grep -h '^Views:' $(TOP_VIEWS)/views_*.log
endif
	tclsh flow/scripts/top_lef_outline.tcl $(TOP_VIEWS)/$(PART)_abstract.lef $(TOP_VIEWS)/$(PART).lef
	echo $(TOP_VIEW_SOURCE) > $(TOP_VIEWS)/source.txt
endif
	touch $@

# Synthesis with the partition as a black box timed by its slow view
top-synth: $(TOP_STAMPS)/synth.done
$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.key
	rm -rf $(TOP_BUILD)/synth
	mkdir -p $(TOP_BUILD)/synth
	TOP_SYNTH_DIR=$(TOP_BUILD)/synth TOP_NETLIST=$(TOP_BUILD)/synth.v TOP_THREADS=$(TOP_THREADS) \
	TOP_SYNTH_DONT_USE="$(TOP_SYNTH_DONT_USE)" \
	TOP_SLOW_LIBS="$(TOP_SLOW_CELLS) $(TOP_SRAM_LIBS) $(TOP_VIEWS)/$(PART)_slow.lib" \
	TECH_LEF=$(TOP_TECH_LEF) PLATFORM_DIR=$(TOP_PLATFORM) \
	TOP_LEFS="$(TOP_CELL_LEFS) $(TOP_SRAM_LEFS) $(TOP_VIEWS)/$(PART).lef" \
	TOP_DESIGN=$(TOP) TOP_PARTITION=$(PART) TOP_RTL_DEFINES="$(RTL_DEFINES)" \
	TOP_RTL_FILES="$(abspath $(TOP_RTL))" TOP_SDC=$(abspath constraints/kvc_top.sdc) \
	  $(TOP_PIN) gatesyn tools/synth_kvc_top.tcl > $(TOP_BUILD)/synth/synth.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/synth/synth.log ; exit 1 ; }
	grep -E '^(cells|registers|area|worst slack|total negative)' $(TOP_BUILD)/synth/synth.log
	touch $@

# Floorplan: die, partitions and SRAMs, pins, scan flops, rows and taps, power grid and bumps
top-floorplan: $(TOP_STAMPS)/floorplan.done
$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.key $(TOP_STAMPS)/synth.done
	rm -rf $(TOP_WORK)
	$(TOP_ORFS) do-yosys do-1_synth do-2_1_floorplan do-2_2_floorplan_macro \
	  do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	touch $@

# Placement: global placement, scan chains, port buffers and repair of slew and load, legal
# placement, then a round of timing repair on the placed cells for the placed report
top-place: $(TOP_STAMPS)/place.done
$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.key $(TOP_STAMPS)/floorplan.done
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
	  do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing
	cp $(TOP_RESULTS)/spares.tsv $(TOP_BUILD)/spares.tsv
	touch $@

# Clock tree: trunks, trees below the taps, balance, then timing repair against the built tree
top-cts: $(TOP_STAMPS)/cts.done
$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/cts.key $(TOP_STAMPS)/place.done
	$(TOP_ORFS) CTS_ARGS="$(TOP_CTS_ARGS)" do-4_1_cts do-4_cts
	grep -E '^(Trunk|Balance):' $(TOP_WORK)/logs/asap7/$(TOP)/base/4_1_cts.log | grep -v ' by BUF'
	touch $@

# Global routing with repair on its parasitics, judged before detailed routing: the stage's report
# fails the step when timing is not nearly met, and an overflow left in the final congestion
# report fails it here unless the router finds every such gcell edge with free tracks, as the
# partition's step judges it.
TOP_GRT_LOG = $(TOP_WORK)/logs/asap7/$(TOP)/base/5_1_grt.log
top-grt: $(TOP_STAMPS)/grt.done
$(TOP_STAMPS)/grt.done: $(TOP_STAMPS)/grt.key $(TOP_STAMPS)/cts.done
	$(TOP_ORFS) do-5_1_grt
	grep -E '^Global route:' $(TOP_GRT_LOG)
	@overflow=$$(awk '/Final congestion report/ {final = 1} final && $$1 == "Total" {print $$NF ; exit}' $(TOP_GRT_LOG)) ; \
	  echo "top-grt: overflow $${overflow:-unknown} in the final congestion report" ; \
	  case "$$overflow" in ''|*[!0-9]*) exit 1 ;; esac ; \
	  if [ "$$overflow" != 0 ] ; then \
	    shortage=$$(grep -E 'GRT-90(10|38)' $(TOP_GRT_LOG) | tail -1) ; \
	    echo "top-grt: $${shortage:-no report of free tracks on the edges}" ; \
	    echo "$$shortage" | grep -qE 'all have free tracks|, 0 edges short of tracks' || exit 1 ; \
	  fi
	touch $@

# Detailed routing with antenna checks, then filler cells
top-route: $(TOP_STAMPS)/route.done
$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/route.key $(TOP_STAMPS)/grt.done
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	grep -E '^Detailed route:' $(TOP_WORK)/logs/asap7/$(TOP)/base/5_2_route.log
	touch $@

# ECO on the routed database: repair on extracted parasitics at both corners, incremental routing
# of the touched nets, new fillers. Its result is the routed design of the flow variant eco.
top-eco: $(TOP_STAMPS)/eco.done
$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/eco.key $(TOP_STAMPS)/route.done
	rm -rf $(TOP_ECO) $(TOP_WORK)/logs/asap7/$(TOP)/eco $(TOP_WORK)/reports/asap7/$(TOP)/eco
	mkdir -p $(TOP_ECO)
	$(TOP_ORFS) TOP_ECO_RESULTS=$(TOP_ECO) RUN_SCRIPT=$(abspath flow/scripts/top_eco.tcl) \
	  RUN_LOG_NAME_STEM=5_4_eco run > /dev/null 2>&1 \
	  || { tail -30 $(TOP_WORK)/logs/asap7/$(TOP)/base/5_4_eco.log ; exit 1 ; }
	grep -E '^ECO:' $(TOP_WORK)/logs/asap7/$(TOP)/base/5_4_eco.log
	touch $@

# Final database, DEF and netlist of the ECO, with the flow's report, then timing by mode and corner
# on extracted parasitics
top-final: $(TOP_STAMPS)/final.done
$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/final.key $(TOP_STAMPS)/eco.done
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	cp $(TOP_ECO)/6_final.def $(TOP_BUILD)/final.def
	cp $(TOP_ECO)/6_final.v $(TOP_BUILD)/final.v
	@for mode in func shift ; do \
	  sdc=$(abspath constraints/kvc_top).sdc ; test $$mode = func || sdc=$(abspath constraints/kvc_top)_$$mode.sdc ; \
	  $(TOP_ORFS) FLOW_VARIANT=eco TOP_REPORT_MODE=$$mode TOP_REPORT_SDC=$$sdc TOP_REPORT_DIR=$(TOP_BUILD)/report \
	    RUN_SCRIPT=$(abspath flow/scripts/top_routed_report.tcl) RUN_LOG_NAME_STEM=6_routed_$$mode run > /dev/null 2>&1 \
	    || { tail -30 $(TOP_WORK)/logs/asap7/$(TOP)/eco/6_routed_$$mode.log ; exit 1 ; } ; \
	  grep -E '^Routed:|PSM-00(60|61|62|63|64|65|66)' $(TOP_WORK)/logs/asap7/$(TOP)/eco/6_routed_$$mode.log ; \
	done
	touch $@

# GDS: the flow's KLayout merge of the top with an empty partition cell, then the partition's own
# GDS placed in it and the top's pin shapes (the flow's datatype 251) drawn on the metal datatype 0,
# which the layout deck reads, where no metal covers them yet
TOP_PART_GDS   = $(TOP_VIEWS)/$(PART).gds
TOP_GDS_METALS = 19,20,30,40,50,60,70,80,90
top-gds: $(TOP_STAMPS)/gds.done
$(TOP_STAMPS)/gds.done: $(TOP_STAMPS)/gds.key $(TOP_STAMPS)/final.done
	$(TOP_ORFS) FLOW_VARIANT=eco GDS_ALLOW_EMPTY='fakeram.*|$(PART)' do-gds
	$(TOP_PIN) klayout -b -r flow/scripts/top_gds_merge.py -rd top=$(TOP_ECO)/6_final.gds -rd block=$(TOP_PART_GDS) \
	  -rd block_cell=$(PART) -rd output=$(TOP_BUILD)/final.gds -rd metals=$(TOP_GDS_METALS) \
	  -rd pin_datatype=251 -rd drawing_datatype=0
	rm -f $(TOP_BUILD)/final.gds.block.gds
	touch $@

# Picture of the routed top, small enough to commit, written under build/; make pictures copies
# it into runs/
top-routed-picture: $(PICTURES)/$(TOP)_routed.png
$(PICTURES)/$(TOP)_routed.png: $(TOP_STAMPS)/routed_picture.key $(TOP_STAMPS)/final.done
	TOP_PICTURE=$(TOP_BUILD)/routed_full.png TOP_PICTURE_DEF=$(TOP_BUILD)/final.def \
	TOP_PICTURE_TECH_LEF=$(TOP_TECH_LEF) TOP_PICTURE_LEFS="$(TOP_CELL_LEFS) $(TOP_SRAM_LEFS) $(TOP_VIEWS)/$(PART).lef" \
	  $(TOP_OPENROAD) flow/scripts/top_picture.tcl > $(TOP_BUILD)/routed_picture.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/routed_picture.log ; exit 1 ; }
	mkdir -p $(PICTURES)
	convert $(TOP_BUILD)/routed_full.png -resize 1000x -colors 64 $@
	@echo "top-routed-picture: $@, $$(stat -c %s $@) bytes"

# Timing at the slow corner with the partition's view, and the placed DEF
top-report: $(TOP_BUILD)/placed.def
$(TOP_BUILD)/placed.def: $(TOP_STAMPS)/place.done flow/scripts/top_report.tcl
	PLATFORM_DIR=$(TOP_PLATFORM) TOP_REPORT_DB=$(TOP_RESULTS)/3_6_place_repair_timing.odb \
	TOP_REPORT_SDC=$(abspath constraints/kvc_top.sdc) TOP_REPORT_DEF=$@ \
	TOP_REPORT_LIBS="$(TOP_SLOW_CELLS) $(TOP_SRAM_LIBS) $(TOP_VIEWS)/$(PART)_slow.lib" \
	  $(TOP_LAYPNR) flow/scripts/top_report.tcl > $(TOP_BUILD)/placed_report.txt 2>&1 \
	  || { tail -20 $(TOP_BUILD)/placed_report.txt ; exit 1 ; }
	grep -E '^(Report:|tns|wns|worst slack)' $(TOP_BUILD)/placed_report.txt

# Picture of the placed top, drawn in detail and scaled down to 1,300 pixels
top-picture: $(PICTURES)/$(TOP)_placed.png
$(PICTURES)/$(TOP)_placed.png: $(TOP_BUILD)/placed.def flow/scripts/top_picture.tcl
	TOP_PICTURE=$(TOP_BUILD)/placed_full.png TOP_PICTURE_DEF=$< \
	TOP_PICTURE_TECH_LEF=$(TOP_TECH_LEF) TOP_PICTURE_LEFS="$(TOP_CELL_LEFS) $(TOP_SRAM_LEFS) $(TOP_VIEWS)/$(PART).lef" \
	  $(TOP_OPENROAD) flow/scripts/top_picture.tcl > $(TOP_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/picture.log ; exit 1 ; }
	mkdir -p $(PICTURES)
	convert $(TOP_BUILD)/placed_full.png -resize 1300x $@

# Early sign-off on the placed DEF
top-early: $(TOP_BUILD)/placed.def
	signoff run signoff/$(TOP).toml --early $< --out build/signoff_early_top$(PART_SUFFIX)

# The sign-off configuration's supply sources against the bumps of the power plan
top-bumps-check: $(TOP_STAMPS)/floorplan.done
	python3 scripts/check_bumps.py signoff/$(TOP).toml $(TOP_BUILD)/bumps/sources.toml

# Sign-off of the routed top, one whole run on the machine at a time
top-signoff: $(TOP_STAMPS)/gds.done
	mkdir -p build && flock build/signoff.lock signoff run signoff/$(TOP).toml --out build/signoff_$(TOP)

# Hand-off views of the block: abstract, one timing view a corner (each in a session of its own),
# the netlists and each corner's SPEF of both levels, the GDS and each mode's constraints with the
# port references resolved. The views' constraints leave out the driving cells and the functional
# case analysis, as the partition's do; they stay in the work folder, outside the hand-off.
TOP_HANDOFF      := $(TOP_BUILD)/handoff
TOP_HANDOFF_WORK := $(TOP_BUILD)/handoff_work
TOP_HANDOFF_PART ?= $(abspath build/$(PART))
TOP_HANDOFF_SDCS := $(abspath constraints/kvc_top.sdc constraints/kvc_top_shift.sdc)
$(eval $(call top_key,handoff,$(TOP_STAMPS)/gds.key flow/scripts/top_handoff.tcl flow/scripts/cut_resistance.tcl \
  constraints/kvc_top.sdc constraints/kvc_top_shift.sdc,))
TOP_HANDOFF_SLOW_LIBS = $(TOP_SLOW_CELLS) $(TOP_SRAM_LIBS) $(TOP_VIEWS)/$(PART)_slow.lib
top_handoff_session = PLATFORM_DIR=$(TOP_PLATFORM) TOP_HANDOFF_DB=$(TOP_ECO)/6_final.odb TOP_HANDOFF_DIR=$(TOP_HANDOFF) \
  TOP_HANDOFF_CORNER=$(1) TOP_HANDOFF_LIBS=$(2) TOP_HANDOFF_SPEF=$(3)
.PHONY: top-handoff
top-handoff: $(TOP_STAMPS)/handoff.done
$(TOP_STAMPS)/handoff.done: $(TOP_STAMPS)/handoff.key $(TOP_STAMPS)/gds.done
	rm -rf $(TOP_HANDOFF) $(TOP_HANDOFF_WORK)
	mkdir -p $(TOP_HANDOFF) $(TOP_HANDOFF_WORK)
	grep -v -e set_driving_cell -e set_case_analysis constraints/kvc_top.sdc > $(TOP_HANDOFF_WORK)/$(TOP)_views.sdc
	@for corner in slow typical fast ; do \
	  case $$corner in \
	    slow) libs="$(TOP_HANDOFF_SLOW_LIBS)" ;; \
	    typical) libs="$(TOP_TYPICAL_CELLS) $(TOP_SRAM_LIBS) $(TOP_VIEWS)/$(PART)_typical.lib" ;; \
	    fast) libs="$(TOP_FAST_CELLS) $(TOP_SRAM_LIBS) $(TOP_VIEWS)/$(PART)_fast.lib" ;; \
	  esac ; \
	  echo "top-handoff: $$corner corner" ; \
	  $(call top_handoff_session,$$corner,"$$libs",$(TOP_HANDOFF)/$(TOP)_$$corner.spef) \
	    TOP_HANDOFF_SDC=$(TOP_HANDOFF_WORK)/$(TOP)_views.sdc \
	    $(TOP_LAYPNR) flow/scripts/top_handoff.tcl > $(TOP_HANDOFF_WORK)/views_$$corner.log 2>&1 \
	    || { tail -20 $(TOP_HANDOFF_WORK)/views_$$corner.log ; exit 1 ; } ; \
	  grep -h '^Hand-off:' $(TOP_HANDOFF_WORK)/views_$$corner.log ; \
	done
	@for sdc in $(TOP_HANDOFF_SDCS) ; do \
	  echo "top-handoff: constraints of $$(basename $$sdc)" ; \
	  $(call top_handoff_session,slow,"$(TOP_HANDOFF_SLOW_LIBS)",$(TOP_HANDOFF_WORK)/$(TOP)_slow.spef) \
	    TOP_HANDOFF_MODE_SDC=$$sdc \
	    $(TOP_LAYPNR) flow/scripts/top_handoff.tcl > $(TOP_HANDOFF_WORK)/$$(basename $$sdc .sdc).log 2>&1 \
	    || { tail -20 $(TOP_HANDOFF_WORK)/$$(basename $$sdc .sdc).log ; exit 1 ; } ; \
	  grep -h '^Hand-off:' $(TOP_HANDOFF_WORK)/$$(basename $$sdc .sdc).log ; \
	done
	cp $(TOP_BUILD)/final.gds $(TOP_HANDOFF)/$(TOP).gds
	cp $(TOP_HANDOFF_PART)/final.v $(TOP_HANDOFF)/$(PART).v
	for corner in slow typical fast ; do \
	  cp $(TOP_HANDOFF_PART)/views/$(PART)_$$corner.spef $(TOP_HANDOFF)/ || exit 1 ; \
	done
	@for sdc in $(notdir $(TOP_HANDOFF_SDCS)) ; do \
	  test -s $(TOP_HANDOFF)/$$sdc || { echo "top-handoff: no $$sdc" ; exit 1 ; } ; \
	  if grep -n -E '(^|[[:space:]])source[[:space:]]|/opt/|at_mean_arrival' $(TOP_HANDOFF)/$$sdc ; then \
	    echo "top-handoff: $$sdc does not stand alone" ; exit 1 ; fi ; \
	done
	cd $(TOP_HANDOFF) && sha256sum * > $(TOP_HANDOFF_WORK)/SHA256SUMS && mv $(TOP_HANDOFF_WORK)/SHA256SUMS .
	@echo "top-handoff: $$(ls $(TOP_HANDOFF) | wc -l) files in $(patsubst $(CURDIR)/%,%,$(TOP_HANDOFF))"
	touch $@

# Hand-off from a clean checkout: the partition first, in a make of its own, because the top
# chooses the partition views it takes when make starts
.PHONY: handoff
handoff:
	$(MAKE) --no-print-directory part-views
	$(MAKE) --no-print-directory top-handoff

# Read every hand-off view back once, each in a fresh session, and record what each reported.
# The test top and the empty die are the read-back's own; a bad view (another block's LEF, a
# truncated Liberty) must make it fail.
TOP_READBACK     := $(TOP_BUILD)/readback
TOP_READBACK_DIR ?= $(TOP_HANDOFF)
TOP_READBACK_ENV  = READBACK_DIR=$(TOP_READBACK_DIR) READBACK_OUT=$(TOP_READBACK) READBACK_TECH_LEF=$(TOP_TECH_LEF) \
  READBACK_CELL_LEFS="$(TOP_CELL_LEFS) $(TOP_SRAM_LEFS)" \
  READBACK_SLOW_LIBS="$(TOP_SLOW_CELLS) $(TOP_SRAM_LIBS) $(TOP_PLATFORM)/lib/NLDM/fakeram_256x128.lib" \
  READBACK_TYPICAL_LIBS="$(TOP_TYPICAL_CELLS) $(TOP_SRAM_LIBS) $(TOP_PLATFORM)/lib/NLDM/fakeram_256x128.lib" \
  READBACK_FAST_LIBS="$(TOP_FAST_CELLS) $(TOP_SRAM_LIBS) $(TOP_PLATFORM)/lib/NLDM/fakeram_256x128.lib" \
  READBACK_PIN="$(TOP_PIN)" READBACK_THREADS=$(TOP_THREADS)
.PHONY: top-handoff-readback top-handoff-readback-bad
top-handoff-readback: $(if $(filter $(TOP_HANDOFF),$(TOP_READBACK_DIR)),$(TOP_STAMPS)/handoff.done)
	@$(TOP_READBACK_ENV) bash scripts/handoff_readback.sh

# The same on a copy with the partition's LEF as the block's and the slow Liberty cut short: this
# run must fail
TOP_READBACK_BAD := $(TOP_BUILD)/readback_bad_views
top-handoff-readback-bad: $(TOP_STAMPS)/handoff.done
	rm -rf $(TOP_READBACK_BAD)
	mkdir -p $(TOP_READBACK_BAD)
	ln -s $(TOP_HANDOFF)/* $(TOP_READBACK_BAD)/
	rm $(TOP_READBACK_BAD)/$(TOP).lef $(TOP_READBACK_BAD)/$(TOP)_slow.lib
	cp $(TOP_VIEWS)/$(PART).lef $(TOP_READBACK_BAD)/$(TOP).lef
	head -c 1000000 $(TOP_HANDOFF)/$(TOP)_slow.lib > $(TOP_READBACK_BAD)/$(TOP)_slow.lib
	@$(TOP_READBACK_ENV) READBACK_DIR=$(TOP_READBACK_BAD) READBACK_OUT=$(TOP_READBACK)_bad \
	  bash scripts/handoff_readback.sh ; \
	  status=$$? ; test $$status -ne 0 && echo "top-handoff-readback-bad: the bad views fail, as they must"

top-all: top-gds top-routed-picture top-bumps-check top-handoff

# The layout pictures of both levels, copied from build/ into runs/ to be committed. No other
# target writes into runs/, so a build leaves the committed files as they are.
.PHONY: pictures
pictures: part-picture part-routed-picture top-picture top-routed-picture
	cp $(addprefix $(PICTURES)/,$(PART)_placed.png $(PART)_routed.png $(TOP)_placed.png $(TOP)_routed.png) runs/

top-clean:
	rm -rf $(TOP_BUILD)
