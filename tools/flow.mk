# Partition flow: synthesis by gatesyn, layout by laypnr in ORFS, equivalence by eqcheck

ifeq ($(FLOW_HOME),)
  $(error FLOW_HOME must name the OpenROAD flow scripts' flow folder)
endif

# Grade of the block: the released one, or the two-rotator derivative (GRADE=n2), which the same
# RTL, constraints and hooks give under the define KVC_N2. The targets n2-part-place, n2-top-place
# and so on run the rules of this file and top.mk for the derivative.
GRADE         ?= release
ifeq ($(filter $(GRADE),release n2),)
  $(error GRADE must be release or n2, not '$(GRADE)')
endif
PART_SUFFIX   := $(if $(filter n2,$(GRADE)),_n2)
RTL_DEFINES   := $(if $(filter n2,$(GRADE)),KVC_N2)

PART          := kvc_part$(PART_SUFFIX)
PART_BUILD    ?= $(abspath build/$(PART))
PART_CONFIG   := $(abspath flow/$(PART)/config.mk)
PART_CONFIGS  := $(sort $(abspath flow/kvc_part/config.mk) $(PART_CONFIG))
PART_RTL      ?= $(wildcard $(addprefix rtl/,kvc_part.v kvc_bank_store.v kvc_rotator.v kvc_coef_regs.v \
                 kvc_stream_collect.v kvc_sram_256x128.v kvc_clock_gate.v))
PART_THREADS  ?= 8
PART_CPUS     ?= 7-14
PART_PIN      := taskset -c $(PART_CPUS)
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
PART_STAMPS   := $(PART_BUILD)/stamps
PART_RESULTS  := $(PART_BUILD)/orfs/results/asap7/$(PART)/base
PART_REPORTS  := $(PART_BUILD)/reports
part_nothing  :=
part_space    := $(part_nothing) $(part_nothing)
part_comma    := ,

# Flops without a scan twin, and latches, are barred; the flow swaps DFFHQN for SDFH by odb.
# Synthesis takes no cell below x1 drive (*xp*); the flow takes none either but the delay cells
# HB1xp67 to HB4xp67, so that hold repair can put one delay cell where it would string two to
# four buffers.
FLOW_WEAK_CELLS := *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
  AOI31xp67_ASAP7* OAI31xp67_ASAP7* INVxp67_ASAP7* NAND2xp67_ASAP7* NOR2xp67_ASAP7*
# SLVT cells are left to timing repair, which takes them on failing paths only: synthesis maps to
# RVT and LVT, and no repair puts an SLVT buffer, delay cell or decap anywhere. Fill takes SLVT
# fillers, which the placer needs beside SLVT cells, but no SLVT decap.
FLOW_SLVT_BARRED    := BUF*_ASAP7_75t_SL HB*_ASAP7_75t_SL DECAP*_ASAP7_75t_SL
FLOW_FILL_CELLS     := $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt)) \
  $(foreach vt,R L,$(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))
PART_SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* *_ASAP7_75t_SL
PART_FLOW_DONT_USE  := *x1p*_ASAP7* $(FLOW_WEAK_CELLS) ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* $(FLOW_SLVT_BARRED)

# laypnr runs the flow, with a hook of its own commands ahead of placement and repair.
PART_ORFS = $(PART_PIN) $(MAKE) --no-print-directory \
  -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PART_CONFIG) WORK_HOME=$(PART_BUILD)/orfs \
  NUM_CORES=$(PART_THREADS) OPENROAD_EXE=$(shell command -v laypnr) \
  SYNTH_NETLIST_FILES=$(PART_BUILD)/synth/$(PART).v DONT_USE_CELLS="$(PART_FLOW_DONT_USE)" FILL_CELLS="$(FLOW_FILL_CELLS)" \
  PRE_GLOBAL_PLACE_TCL=$(abspath tools/kvc_part_laypnr.tcl) PRE_RESIZE_TCL=$(abspath tools/kvc_part_laypnr.tcl) \
  LAYPNR_REPAIR_TCL=$(abspath tools/laypnr_repair.tcl)
part_variable = $(shell $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PART_CONFIG) WORK_HOME=$(PART_BUILD)/orfs print-$(1) | sed 's/^$(1): //')

# Tool environment of the scripts
PART_ENV = PART_BUILD=$(PART_BUILD) PART_REPORTS=$(PART_REPORTS) PART_THREADS=$(PART_THREADS) \
  PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  PART_LEFS="$(call part_variable,SC_LEF) $(call part_variable,ADDITIONAL_LEFS)" \
  PART_SLOW_LIBS="$(call part_variable,SLOW_LIB_FILES)" PART_FAST_LIBS="$(call part_variable,FAST_LIB_FILES)" \
  PART_SDC=$(abspath constraints/kvc_part.sdc)
PART_LAYPNR = $(PART_PIN) laypnr -threads $(PART_THREADS) -exit

# Keys: a stage runs again when the hash of its inputs' content changes, not their dates or paths.
# Each key file is rewritten only when its hash differs, so make sees a change only then.
# The inputs are prerequisites too, so that an upstream key is brought up to date first and a
# missing input stops the build.
define part_key
$(PART_STAMPS)/$(1).key: $(2) FORCE
	@mkdir -p $(PART_STAMPS)
	@set -o pipefail ; sha256sum $(2) | cut -d ' ' -f 1 > $$@.new && echo '$(3)' >> $$@.new
	@if cmp -s $$@.new $$@ ; then rm $$@.new ; else mv $$@.new $$@ ; echo "$(1): inputs changed" ; fi
endef

# Hooks and scripts of the stages after placement key those stages alone
PART_LATE_SCRIPTS = $(addprefix flow/scripts/kvc_part_,cts.tcl post_cts.tcl port_view.tcl feedthroughs.tcl grt.tcl grt_report.tcl \
  stage_report.tcl eco.tcl views.tcl route_close.tcl)
PART_HOOKS = $(filter-out %_checks.tcl %_write_def.tcl $(PART_LATE_SCRIPTS),$(wildcard flow/scripts/kvc_part_*.tcl))

$(eval $(call part_key,synth,$(PART_RTL) constraints/kvc_part.sdc tools/synth_kvc_part.tcl,$(strip $(PART_SYNTH_DONT_USE) $(RTL_DEFINES))))
$(eval $(call part_key,floorplan,$(PART_STAMPS)/synth.key $(PART_CONFIGS) $(PART_HOOKS) flow/scripts/spare_cells.tcl,$(PART_FLOW_DONT_USE) $(FLOW_FILL_CELLS)))
$(eval $(call part_key,place,$(PART_STAMPS)/floorplan.key flow/scripts/kvc_part_checks.tcl tools/kvc_part_laypnr.tcl,))
$(eval $(call part_key,eqcheck,$(PART_STAMPS)/place.key tools/eqcheck_kvc_part.yaml,))
$(eval $(call part_key,check,$(PART_STAMPS)/place.key scripts/check_floorplan.tcl scripts/check_shift_clocks.tcl \
  scripts/checks.mk constraints/kvc_part_shift.sdc,))
$(eval $(call part_key,picture,$(PART_STAMPS)/place.key scripts/layout_picture.tcl,))

.PHONY: FORCE part-synth part-floorplan part-place part-equiv part-check part-picture part-ci part-routed-picture
FORCE:

# Synthesis
part-synth: $(PART_STAMPS)/synth.done
$(PART_STAMPS)/synth.done: $(PART_STAMPS)/synth.key
	rm -rf $(PART_BUILD)/synth
	mkdir -p $(PART_BUILD)/synth
	@echo "Synthesis of $(PART) from $(PART_RTL)"
	@$(PART_ENV) PART_SYNTH_DIR=$(PART_BUILD)/synth PART_SYNTH_DONT_USE="$(PART_SYNTH_DONT_USE)" \
	PART_TOP=$(PART) PART_RTL_DEFINES="$(RTL_DEFINES)" PART_RTL_FILES="$(abspath $(PART_RTL))" \
	  $(PART_PIN) gatesyn tools/synth_kvc_part.tcl > $(PART_BUILD)/synth/synth.log 2>&1 \
	  || { tail -20 $(PART_BUILD)/synth/synth.log ; exit 1 ; }
	grep -E '^(cells|registers|area|worst slack|total negative)' $(PART_BUILD)/synth/synth.log
	touch $@

# Floorplan: core size, banks, scan flops, taps, power grid and pins
part-floorplan: $(PART_STAMPS)/floorplan.done
$(PART_STAMPS)/floorplan.done: $(PART_STAMPS)/floorplan.key $(PART_STAMPS)/synth.done
	rm -rf $(PART_BUILD)/orfs $(PART_BUILD)/def
	mkdir -p $(PART_BUILD)/def
	$(PART_ORFS) do-yosys do-1_synth do-2_1_floorplan do-2_2_floorplan_macro \
	  do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	@$(PART_ENV) PART_DB=$(PART_RESULTS)/2_floorplan.odb PART_STAGE=2_floorplan \
	  $(PART_LAYPNR) flow/scripts/kvc_part_write_def.tcl > $(PART_BUILD)/def/2_floorplan.log 2>&1
	touch $@

# Global placement, scan stitching, repair and legal placement; global and legal placement checked
part-place: $(PART_STAMPS)/place.done
$(PART_STAMPS)/place.done: $(PART_STAMPS)/place.key $(PART_STAMPS)/floorplan.done
	rm -rf $(PART_REPORTS) $(PART_BUILD)/netlist
	mkdir -p $(PART_REPORTS) $(PART_BUILD)/netlist
	$(PART_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
	  do-3_5_place_dp
	cp $(PART_RESULTS)/spares.tsv $(PART_BUILD)/spares.tsv
	@for stage in 3_3_place_gp 3_5_place_dp ; do \
	  echo "Checking $$stage" ; \
	  $(PART_ENV) PART_DB=$(PART_RESULTS)/$$stage.odb PART_STAGE=$$stage PART_LEGAL=$$(test $$stage = 3_5_place_dp && echo 1 || echo 0) \
	    $(PART_LAYPNR) flow/scripts/kvc_part_checks.tcl > $(PART_REPORTS)/$${stage}_checks.log 2>&1 ; \
	  status=$$? ; grep -E '^(check |checks:)' $(PART_REPORTS)/$${stage}_checks.log ; \
	  cat $(PART_REPORTS)/$${stage}_cells.txt $(PART_REPORTS)/$${stage}_timing.txt 2>/dev/null | head -8 ; \
	  test $$status -eq 0 || exit 1 ; \
	done
	touch $@

# Equivalence of the last placed netlist with the RTL, scan_en held at 0 and scan_out left out.
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level down.
PART_EQ = $(shell mkdir -p $(PART_BUILD) && realpath $(PART_BUILD))/eqcheck
part-equiv: $(PART_STAMPS)/eqcheck.done
$(PART_STAMPS)/eqcheck.done: $(PART_STAMPS)/eqcheck.key $(PART_STAMPS)/place.done
	rm -rf $(PART_EQ)
	mkdir -p $(PART_EQ)/ref $(PART_EQ)/net
	cp -r $(PART_BUILD)/synth/stages $(PART_EQ)/stages
	cp $(PART_BUILD)/netlist/3_5_place_dp_without_scan_out.v $(PART_EQ)/net/$(PART)_placed.v
	@echo "Reference of $(PART) for the equivalence check"
	@$(PART_PIN) gatesyn ref --top $(PART) $(addprefix -D ,$(RTL_DEFINES)) $(foreach lib,$(call part_variable,SLOW_LIB_FILES),--lib $(lib)) \
	  --remove-port scan_out -o $(PART_EQ)/ref/$(PART).v $(abspath $(PART_RTL)) > $(PART_EQ)/ref.log 2>&1 \
	  || { tail -20 $(PART_EQ)/ref.log ; exit 1 ; }
	@{ sed 's/kvc_part/$(PART)/g' tools/eqcheck_kvc_part.yaml ; \
	  echo "liberty_files: [$(subst $(part_space),$(part_comma)$(part_space),$(strip $(call part_variable,SLOW_LIB_FILES)))]" ; \
	  echo "threads: $(PART_THREADS)" ; } > $(PART_EQ)/job.yaml
	@echo "Equivalence of the placed netlist with the RTL"
	@cd $(PART_EQ) && $(PART_PIN) eqcheck --config job.yaml > eqcheck.log 2>&1 ; \
	  status=$$? ; tail -5 eqcheck.log ; test $$status -eq 0
	touch $@

# Floorplan and scan targets on the placed layout; then every scan flop clocked with a rising edge
# under the shift-mode constraints, and the same check seen failing on constraints that hold the
# scan_en port at 1 (scripts/checks.mk)
PART_SHIFT_CHECK = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) CHECK_SHIFT_LEVELS=part \
  CHECK_PART_NAME=$(PART) CHECK_PART_DEF=$(PART_BUILD)/def/3_5_place_dp.def CHECK_BUILD=$(PART_BUILD)/checks \
  CHECK_CPUS=$(PART_CPUS)
part-check: $(PART_STAMPS)/check.done
$(PART_STAMPS)/check.done: $(PART_STAMPS)/check.key $(PART_STAMPS)/place.done
	@$(PART_ENV) PART_DEF=$(PART_BUILD)/def/3_5_place_dp.def \
	  PART_UTILIZATION=$(call part_variable,PART_UTILIZATION) \
	  MAX_ROUTING_LAYER=$(call part_variable,MAX_ROUTING_LAYER) \
	  MACRO_ROWS_HALO_X=$(call part_variable,MACRO_ROWS_HALO_X) \
	  PART_SCAN_CHAINS=$(call part_variable,PART_SCAN_CHAINS) \
	  $(PART_PIN) openroad -exit scripts/check_floorplan.tcl
	@$(PART_SHIFT_CHECK) check-shift-clocks
	@$(PART_SHIFT_CHECK) check-shift-clocks-bad
	touch $@

# Picture of the placed layout, written under build/; make pictures copies it into runs/
PICTURES := $(abspath build/pictures)
part-picture: $(PICTURES)/$(PART)_placed.png
$(PICTURES)/$(PART)_placed.png: $(PART_STAMPS)/picture.key $(PART_STAMPS)/place.done
	mkdir -p $(PICTURES)
	@$(PART_ENV) PART_DEF=$(PART_BUILD)/def/3_5_place_dp.def PART_PICTURE=$@ \
	  QT_QPA_PLATFORM=offscreen $(PART_PIN) openroad -exit scripts/layout_picture.tcl

# Continuous integration: the partition through placement, proved and checked
part-ci: part-place part-equiv part-check

# The stage's layout as DEF, and its timing in both modes as sign-off's timer reads it
define part_report
	@mkdir -p $(PART_BUILD)/def $(PART_REPORTS)
	@$(PART_ENV) PART_DB=$(PART_RESULTS)/$(1).odb PART_STAGE=$(1) \
	  $(PART_LAYPNR) flow/scripts/kvc_part_write_def.tcl > $(PART_BUILD)/def/$(1).log 2>&1 \
	  || { tail -20 $(PART_BUILD)/def/$(1).log ; exit 1 ; }
	@for mode in func shift ; do \
	  $(PART_ENV) PART_DEF=$(PART_BUILD)/def/$(1).def PART_STAGE=$(1) PART_MODE=$$mode PART_PARASITICS=$(2) \
	    PART_MODE_SDC=$(abspath constraints/kvc_part)$$(test $$mode = shift && echo _shift).sdc \
	    $(PART_PIN) openroad -no_init -threads $(PART_THREADS) -exit flow/scripts/kvc_part_stage_report.tcl > $(PART_REPORTS)/$(1)_$$mode.log 2>&1 \
	    || { tail -20 $(PART_REPORTS)/$(1)_$$mode.log ; exit 1 ; } ; \
	  cat $(PART_REPORTS)/$(1)_$${mode}_timing.txt ; \
	done
endef

# Options of laypnr's tree builder: strong buffers, and skew bounded so that it spends none on timing
PART_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(call part_variable,PART_CLOCK_BUFFER) -max_skew 20 -clone_clock_gates

$(eval $(call part_key,cts,$(PART_STAMPS)/place.key $(addprefix flow/scripts/kvc_part_,cts.tcl post_cts.tcl port_view.tcl feedthroughs.tcl stage_report.tcl) flow/scripts/cut_resistance.tcl flow/scripts/scan_order.tcl tools/laypnr_repair.tcl,$(PART_CTS_ARGS)))

.PHONY: part-cts

# Clock tree, banks on the register tree, constraints read again, timing and hold repaired
part-cts: $(PART_STAMPS)/cts.done
$(PART_STAMPS)/cts.done: $(PART_STAMPS)/cts.key $(PART_STAMPS)/place.done
	mkdir -p $(PART_REPORTS)
	$(PART_ORFS) CTS_ARGS="$(PART_CTS_ARGS)" do-3_place do-3_place.sdc do-4_1_cts do-4_cts
	$(call part_report,4_1_cts,placement)
	touch $@

# Global routing, judged before detailed routing: a route with overflow or with setup far from met
# stops here. laypnr's hook keeps the feedthroughs' wires on the top layers.
$(eval $(call part_key,grt,$(PART_STAMPS)/cts.key $(addprefix flow/scripts/kvc_part_,grt.tcl grt_report.tcl) tools/kvc_part_grt_laypnr.tcl,))

.PHONY: part-grt
part-grt: $(PART_STAMPS)/grt.done
$(PART_STAMPS)/grt.done: $(PART_STAMPS)/grt.key $(PART_STAMPS)/cts.done
	$(PART_ORFS) PRE_GLOBAL_ROUTE_TCL=$(abspath tools/kvc_part_grt_laypnr.tcl) do-5_1_grt
	@grep -hE 'GRT-90(10|11|38)' $(PART_BUILD)/orfs/logs/asap7/$(PART)/base/5_1_grt.log | tail -3
	@if grep -E 'GRT-9038' $(PART_BUILD)/orfs/logs/asap7/$(PART)/base/5_1_grt.log | tail -1 | grep -qv ' 0 edges short of tracks' ; then \
	  echo "part-grt: global routing overflows" ; exit 1 ; fi
	@worst=$$(awk '/worst_setup_ps/ {print $$3}' $(PART_BUILD)/orfs/reports/asap7/$(PART)/base/5_1_grt_summary.txt) ; \
	  limit=$(call part_variable,PART_GRT_MIN_SLACK) ; \
	  if awk -v w=$$worst -v l=$$limit 'BEGIN {exit !(w < l)}' ; then \
	    echo "part-grt: setup WNS $$worst ps is below $$limit ps at global route" ; exit 1 ; fi
	$(call part_report,5_1_grt,placement)
	touch $@

# Detailed routing, with the antenna steps, and fill cells; judged on extracted wires
$(eval $(call part_key,route,$(PART_STAMPS)/grt.key flow/scripts/kvc_part_route_close.tcl,))

.PHONY: part-route
part-route: $(PART_STAMPS)/route.done
$(PART_STAMPS)/route.done: $(PART_STAMPS)/route.key $(PART_STAMPS)/grt.done
	$(PART_ORFS) do-5_2_route do-5_3_fillcell
	@grep -hE 'DRT-0199|Number of violations|ANT-0002' $(PART_BUILD)/orfs/logs/asap7/$(PART)/base/5_2_route.log | tail -3
	$(call part_report,5_3_fillcell,extracted)
	touch $@

# Routed repair: slew, capacitance, setup and hold on extracted wires, changed nets routed again.
# It writes the routed stage that the flow's last steps read.
PART_ECO_ENV = LAYPNR_REPAIR_TCL=$(abspath tools/laypnr_repair.tcl) PART_ECO_DIR=$(PART_BUILD)/eco PART_DB=$(PART_RESULTS)/5_3_fillcell.odb \
  PART_ECO_DB=$(PART_RESULTS)/5_route.odb PART_ECO_SDC=$(PART_RESULTS)/5_route.sdc \
  PART_SDC_FILE=$(abspath constraints/kvc_part.sdc) PART_PORT_VIEW_TCL=$(abspath flow/scripts/kvc_part_port_view.tcl) \
  PART_ECO_SETUP_MARGIN=$(call part_variable,PART_ECO_SETUP_MARGIN) PART_ECO_HOLD_MARGIN=$(call part_variable,PART_ECO_HOLD_MARGIN) \
  DETAILED_ROUTE_END_ITERATION=$(call part_variable,DETAILED_ROUTE_END_ITERATION) \
  FILL_CELLS="$(FLOW_FILL_CELLS)" PART_PORT_BUFFER=$(call part_variable,PART_PORT_BUFFER)
$(eval $(call part_key,eco,$(PART_STAMPS)/route.key flow/scripts/kvc_part_eco.tcl flow/scripts/cut_resistance.tcl,))

.PHONY: part-eco
part-eco: $(PART_STAMPS)/eco.done
$(PART_STAMPS)/eco.done: $(PART_STAMPS)/eco.key $(PART_STAMPS)/route.done
	rm -rf $(PART_BUILD)/eco
	mkdir -p $(PART_BUILD)/eco
	@echo "Routed repair of $(PART)"
	@$(PART_ENV) $(PART_ECO_ENV) $(PART_LAYPNR) flow/scripts/kvc_part_eco.tcl > $(PART_BUILD)/eco/eco.log 2>&1 \
	  || { tail -20 $(PART_BUILD)/eco/eco.log ; exit 1 ; }
	@grep -hE '^ECO|DRT-0199' $(PART_BUILD)/eco/eco.log | tail -8
	$(call part_report,5_route,extracted)
	touch $@

# Final report, layout and GDS; the banks stay empty cells, as the kit has no layout for them
$(eval $(call part_key,gds,$(PART_STAMPS)/eco.key flow/scripts/kvc_part_gds_pins.py,))

.PHONY: part-gds
part-gds: $(PART_STAMPS)/gds.done
$(PART_STAMPS)/gds.done: $(PART_STAMPS)/gds.key $(PART_STAMPS)/eco.done
	$(PART_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(PART_RESULTS)/6_final.def $(PART_BUILD)/final.def
	$(PART_PIN) python3 flow/scripts/kvc_part_gds_pins.py $(PART_RESULTS)/6_final.gds $(PART_BUILD)/final.gds
	cp $(PART_RESULTS)/6_final.v $(PART_BUILD)/final.v
	touch $@

# Views for the top: abstract and one timing view a corner, each corner in a session of its own,
# since with several corners loaded every view takes the slow clock-to-output. The views' SDC
# leaves out the driving cells, which would count into every arc, and the functional case
# analysis of scan_en and test_mode, so that the views keep the scan arcs for the top's shift mode.
PART_VIEWS := $(PART_BUILD)/views
$(eval $(call part_key,views,$(PART_STAMPS)/gds.key constraints/kvc_part.sdc flow/scripts/kvc_part_views.tcl \
  flow/scripts/cut_resistance.tcl,))

.PHONY: part-views
part-views: $(PART_STAMPS)/views.done
$(PART_STAMPS)/views.done: $(PART_STAMPS)/views.key $(PART_STAMPS)/gds.done
	rm -rf $(PART_VIEWS)
	mkdir -p $(PART_VIEWS)
	grep -v -e set_driving_cell -e set_case_analysis constraints/kvc_part.sdc > $(PART_VIEWS)/$(PART)_views.sdc
	@for corner in slow typical fast ; do \
	  case $$corner in \
	    slow) libs="$(call part_variable,SLOW_LIB_FILES)" ;; \
	    typical) libs="$(call part_variable,TC_NLDM_LIB_FILES) $(call part_variable,ADDITIONAL_LIBS)" ;; \
	    fast) libs="$(call part_variable,FAST_LIB_FILES)" ;; \
	  esac ; \
	  $(PART_ENV) PART_DB=$(PART_RESULTS)/6_final.odb PART_VIEWS=$(PART_VIEWS) \
	    PART_VIEW_SDC=$(PART_VIEWS)/$(PART)_views.sdc PART_VIEW_CORNER=$$corner PART_VIEW_LIBS="$$libs" \
	    $(PART_LAYPNR) flow/scripts/kvc_part_views.tcl > $(PART_VIEWS)/views_$$corner.log 2>&1 \
	    || { tail -20 $(PART_VIEWS)/views_$$corner.log ; exit 1 ; } ; \
	  grep -h '^Views:' $(PART_VIEWS)/views_$$corner.log ; \
	done
	touch $@

# Picture of the routed layout, written under build/ like the placed one
$(eval $(call part_key,routed_picture,$(PART_STAMPS)/gds.key scripts/layout_picture.tcl,))
part-routed-picture: $(PICTURES)/$(PART)_routed.png
$(PICTURES)/$(PART)_routed.png: $(PART_STAMPS)/routed_picture.key $(PART_STAMPS)/gds.done
	mkdir -p $(PICTURES)
	@$(PART_ENV) PART_DEF=$(PART_BUILD)/final.def PART_PICTURE=$@ PART_PICTURE_RESOLUTION=0.32 \
	  QT_QPA_PLATFORM=offscreen $(PART_PIN) openroad -exit scripts/layout_picture.tcl

# Sign-off, whole or in part. Only one whole run may use the machine at a time, so it takes the
# lock; the quick run checks timing between layouts.
.PHONY: part-signoff part-signoff-timing
part-signoff: $(PART_STAMPS)/gds.done
	mkdir -p build && flock build/signoff.lock signoff run signoff/$(PART).toml --out build/signoff_$(PART)

part-signoff-timing: $(PART_STAMPS)/gds.done
	signoff run signoff/$(PART).toml --only slack,electrical,clocks --out build/signoff_$(PART)_timing

# The derivative: each n2- target runs the target of the same name in a make of its own with
# GRADE=n2. The top takes the partition views that it finds when its make starts, so build the
# partition first (make n2-part-grt, then make n2-top-place).
n2-%:
	$(MAKE) --no-print-directory GRADE=n2 $*
