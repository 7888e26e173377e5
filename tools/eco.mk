# Release 1.5: a metal-only ECO on release 1.4's routed top (make base), from its spare cells

ECO           := kvc_top_eco
ECO_BUILD     ?= $(abspath build/$(ECO))
ECO_STAMPS    := $(ECO_BUILD)/stamps
ECO_WORK      := $(ECO_BUILD)/orfs
ECO_VARIANT   := spares
ECO_RESULTS   := $(ECO_WORK)/results/asap7/$(TOP)/$(ECO_VARIANT)
ECO_LOGS      := $(ECO_WORK)/logs/asap7/$(TOP)/$(ECO_VARIANT)
ECO_REPORTS   := $(ECO_WORK)/reports/asap7/$(TOP)/$(ECO_VARIANT)
ECO_VIEWS     := $(BASE_TOP)/views
ECO_START_DB  := $(BASE_TOP)/orfs/results/asap7/$(TOP)/eco/6_final.odb
ECO_START_SDC := $(BASE_TOP)/orfs/results/asap7/$(TOP)/eco/6_final.sdc
ECO_PLAN      := $(BASE_TOP)/spares.tsv
ECO_USED      := $(ECO_BUILD)/spares_used.tsv
# The change takes these layers at most; sign-off's frozen check holds M5 to M9 and V4 to V9.
ECO_ROUTING_LAYERS ?= M2-M4
ECO_HOLD_MARGIN    ?= 20
ECO_HOLD_COPIES    ?= 0

# Keys, as at the two levels: content only
define eco_key
$(ECO_STAMPS)/$(1).key: $(2) FORCE
	@mkdir -p $(ECO_STAMPS)
	@set -o pipefail ; sha256sum $(2) | cut -d ' ' -f 1 > $$@.new && echo '$(3)' >> $$@.new
	@if cmp -s $$@.new $$@ ; then rm $$@.new ; else mv $$@.new $$@ ; echo "eco $(1): inputs changed" ; fi
endef

$(eval $(call eco_key,synth,$(TOP_RTL) constraints/$(TOP).sdc tools/synth_$(TOP).tcl $(BASE_STAMP),$(TOP_SYNTH_DONT_USE)))

.PHONY: eco-region-picture eco-synth eco-route eco-final eco-gds eco-picture eco-handoff eco-readback eco-lef-compare \
  eco-all eco-signoff eco-clean

# Synthesis of release 1.5's RTL with the settings of the top and release 1.4's partition views: the
# reference of the ECO's equivalence check, and the netlist whose cones show what differs
eco-synth: $(ECO_STAMPS)/synth.done
$(ECO_STAMPS)/synth.done: $(ECO_STAMPS)/synth.key | base
	rm -rf $(ECO_BUILD)/synth
	mkdir -p $(ECO_BUILD)/synth
	TOP_SYNTH_DIR=$(ECO_BUILD)/synth TOP_NETLIST=$(ECO_BUILD)/synth.v TOP_THREADS=$(TOP_THREADS) \
	TOP_SYNTH_DONT_USE="$(TOP_SYNTH_DONT_USE)" \
	TOP_SLOW_LIBS="$(TOP_SLOW_CELLS) $(TOP_SRAM_LIBS) $(ECO_VIEWS)/kvc_part_slow.lib" \
	TECH_LEF=$(TOP_TECH_LEF) PLATFORM_DIR=$(TOP_PLATFORM) \
	TOP_LEFS="$(TOP_CELL_LEFS) $(TOP_SRAM_LEFS) $(ECO_VIEWS)/kvc_part.lef" \
	TOP_RTL_FILES="$(abspath $(TOP_RTL))" TOP_SDC=$(abspath constraints/$(TOP).sdc) \
	  $(TOP_PIN) gatesyn tools/synth_$(TOP).tcl > $(ECO_BUILD)/synth/synth.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/synth/synth.log ; exit 1 ; }
	grep -E '^(cells|registers|area|worst slack|total negative)' $(ECO_BUILD)/synth/synth.log
	touch $@

# The ECO on the base's final top database, in a flow work folder of its own
ECO_ORFS = $(TOP_ORFS) WORK_HOME=$(ECO_WORK) TOP_VIEWS=$(ECO_VIEWS) TOP_BUMP_DIR=$(BASE_TOP)/bumps FLOW_VARIANT=$(ECO_VARIANT)
ECO_LOG  = $(ECO_LOGS)/5_4_eco_spares.log
$(eval $(call eco_key,route,$(ECO_STAMPS)/synth.key $(BASE_TOP)/stamps/final.key $(ECO_PLAN) \
  flow/scripts/top_eco_spares.tcl flow/scripts/top_summary.tcl flow/scripts/cut_resistance.tcl,$(ECO_ROUTING_LAYERS) $(ECO_HOLD_MARGIN) $(ECO_HOLD_COPIES)))

eco-route: $(ECO_STAMPS)/route.done
$(ECO_STAMPS)/route.done: $(ECO_STAMPS)/route.key $(ECO_STAMPS)/synth.done
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	cp $(ECO_START_DB) $(ECO_RESULTS)/5_0_eco_start.odb
	cp $(ECO_START_SDC) $(ECO_RESULTS)/5_0_eco_start.sdc
	$(ECO_ORFS) ECO_SPARE_PLAN=$(ECO_PLAN) ECO_USED_SPARES=$(ECO_USED) ECO_ROUTING_LAYERS=$(ECO_ROUTING_LAYERS) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_COPIES=$(ECO_HOLD_COPIES) RUN_SCRIPT=$(abspath flow/scripts/top_eco_spares.tcl) \
	  RUN_LOG_NAME_STEM=5_4_eco_spares run > /dev/null 2>&1 || { tail -30 $(ECO_LOG) ; exit 1 ; }
	grep -E '^ECO:' $(ECO_LOG)
	touch $@

# Final database, DEF and netlist with the flow's report, then timing by mode and corner on
# extracted parasitics, as for the top
$(eval $(call eco_key,final,$(ECO_STAMPS)/route.key flow/scripts/top_final.tcl flow/scripts/top_routed_report.tcl \
  constraints/$(TOP).sdc constraints/$(TOP)_shift.sdc,))
$(eval $(call eco_key,gds,$(ECO_STAMPS)/final.key $(ECO_VIEWS)/kvc_part.gds flow/scripts/top_gds_merge.py,))
$(eval $(call eco_key,handoff,$(ECO_STAMPS)/gds.key flow/scripts/top_handoff.tcl flow/scripts/cut_resistance.tcl \
  constraints/$(TOP).sdc constraints/$(TOP)_shift.sdc,))

eco-final: $(ECO_STAMPS)/final.done
$(ECO_STAMPS)/final.done: $(ECO_STAMPS)/final.key $(ECO_STAMPS)/route.done
	$(ECO_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	cp $(ECO_RESULTS)/6_final.def $(ECO_BUILD)/final.def
	cp $(ECO_RESULTS)/6_final.v $(ECO_BUILD)/final.v
	@for mode in func shift ; do \
	  sdc=$(abspath constraints/$(TOP)).sdc ; test $$mode = func || sdc=$(abspath constraints/$(TOP))_$$mode.sdc ; \
	  $(ECO_ORFS) TOP_REPORT_MODE=$$mode TOP_REPORT_SDC=$$sdc TOP_REPORT_DIR=$(ECO_BUILD)/report \
	    RUN_SCRIPT=$(abspath flow/scripts/top_routed_report.tcl) RUN_LOG_NAME_STEM=6_routed_$$mode run > /dev/null 2>&1 \
	    || { tail -30 $(ECO_LOGS)/6_routed_$$mode.log ; exit 1 ; } ; \
	  grep -E '^Routed:|PSM-00(60|61|62|63|64|65|66)' $(ECO_LOGS)/6_routed_$$mode.log ; \
	done
	touch $@

# GDS: the top's merge with the base partition's GDS placed in it
eco-gds: $(ECO_STAMPS)/gds.done
$(ECO_STAMPS)/gds.done: $(ECO_STAMPS)/gds.key $(ECO_STAMPS)/final.done
	$(ECO_ORFS) GDS_ALLOW_EMPTY='fakeram.*|kvc_part' do-gds
	$(TOP_PIN) klayout -b -r flow/scripts/top_gds_merge.py -rd top=$(ECO_RESULTS)/6_final.gds -rd block=$(ECO_VIEWS)/kvc_part.gds \
	  -rd block_cell=kvc_part -rd output=$(ECO_BUILD)/final.gds -rd metals=$(TOP_GDS_METALS) \
	  -rd pin_datatype=251 -rd drawing_datatype=0
	rm -f $(ECO_BUILD)/final.gds.block.gds
	touch $@

# Picture of the changed top, written under build/ like the others, and one of the ECO's region
# with the used spares marked
eco-picture: $(PICTURES)/$(ECO)_routed.png
$(PICTURES)/$(ECO)_routed.png: $(ECO_STAMPS)/final.done flow/scripts/top_picture.tcl
	TOP_PICTURE=$(ECO_BUILD)/routed_full.png TOP_PICTURE_DEF=$(ECO_BUILD)/final.def \
	TOP_PICTURE_TECH_LEF=$(TOP_TECH_LEF) TOP_PICTURE_LEFS="$(TOP_CELL_LEFS) $(TOP_SRAM_LEFS) $(ECO_VIEWS)/kvc_part.lef" \
	  $(TOP_OPENROAD) flow/scripts/top_picture.tcl > $(ECO_BUILD)/routed_picture.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/routed_picture.log ; exit 1 ; }
	mkdir -p $(PICTURES)
	convert $(ECO_BUILD)/routed_full.png -resize 1000x -colors 64 $@
	@echo "eco-picture: $@, $$(stat -c %s $@) bytes"

# Hand-off views of the changed top, made as the top's are: one timing view a corner, each in a
# session of its own, then each mode's constraints. The partition's netlist and SPEF are the base's.
ECO_HANDOFF      := $(ECO_BUILD)/handoff
ECO_HANDOFF_WORK := $(ECO_BUILD)/handoff_work
eco_handoff_session = PLATFORM_DIR=$(TOP_PLATFORM) TOP_HANDOFF_DB=$(ECO_RESULTS)/6_final.odb TOP_HANDOFF_DIR=$(ECO_HANDOFF) \
  TOP_HANDOFF_CORNER=$(1) TOP_HANDOFF_LIBS="$(TOP_$(2)_CELLS) $(TOP_SRAM_LIBS) $(ECO_VIEWS)/kvc_part_$(1).lib"
eco-handoff: $(ECO_STAMPS)/handoff.done
$(ECO_STAMPS)/handoff.done: $(ECO_STAMPS)/handoff.key $(ECO_STAMPS)/gds.done
	rm -rf $(ECO_HANDOFF) $(ECO_HANDOFF_WORK)
	mkdir -p $(ECO_HANDOFF) $(ECO_HANDOFF_WORK)
	grep -v -e set_driving_cell -e set_case_analysis constraints/$(TOP).sdc > $(ECO_HANDOFF_WORK)/kvc_top_views.sdc
	@for entry in slow:SLOW typical:TYPICAL fast:FAST ; do \
	  corner=$${entry%%:*} ; \
	  echo "eco-handoff: $$corner corner" ; \
	  case $$corner in \
	    slow) $(call eco_handoff_session,slow,SLOW) TOP_HANDOFF_SPEF=$(ECO_HANDOFF)/kvc_top_slow.spef \
	            TOP_HANDOFF_SDC=$(ECO_HANDOFF_WORK)/kvc_top_views.sdc $(TOP_LAYPNR) flow/scripts/top_handoff.tcl \
	            > $(ECO_HANDOFF_WORK)/views_slow.log 2>&1 ;; \
	    typical) $(call eco_handoff_session,typical,TYPICAL) TOP_HANDOFF_SPEF=$(ECO_HANDOFF)/kvc_top_typical.spef \
	            TOP_HANDOFF_SDC=$(ECO_HANDOFF_WORK)/kvc_top_views.sdc $(TOP_LAYPNR) flow/scripts/top_handoff.tcl \
	            > $(ECO_HANDOFF_WORK)/views_typical.log 2>&1 ;; \
	    fast) $(call eco_handoff_session,fast,FAST) TOP_HANDOFF_SPEF=$(ECO_HANDOFF)/kvc_top_fast.spef \
	            TOP_HANDOFF_SDC=$(ECO_HANDOFF_WORK)/kvc_top_views.sdc $(TOP_LAYPNR) flow/scripts/top_handoff.tcl \
	            > $(ECO_HANDOFF_WORK)/views_fast.log 2>&1 ;; \
	  esac || { tail -20 $(ECO_HANDOFF_WORK)/views_$$corner.log ; exit 1 ; } ; \
	  grep -h '^Hand-off:' $(ECO_HANDOFF_WORK)/views_$$corner.log ; \
	done
	@for sdc in $(TOP_HANDOFF_SDCS) ; do \
	  echo "eco-handoff: constraints of $$(basename $$sdc)" ; \
	  $(call eco_handoff_session,slow,SLOW) TOP_HANDOFF_SPEF=$(ECO_HANDOFF_WORK)/kvc_top_slow.spef TOP_HANDOFF_MODE_SDC=$$sdc \
	    $(TOP_LAYPNR) flow/scripts/top_handoff.tcl > $(ECO_HANDOFF_WORK)/$$(basename $$sdc .sdc).log 2>&1 \
	    || { tail -20 $(ECO_HANDOFF_WORK)/$$(basename $$sdc .sdc).log ; exit 1 ; } ; \
	  grep -h '^Hand-off:' $(ECO_HANDOFF_WORK)/$$(basename $$sdc .sdc).log ; \
	done
	cp $(ECO_BUILD)/final.gds $(ECO_HANDOFF)/kvc_top.gds
	cp $(BASE_PART)/final.v $(ECO_HANDOFF)/kvc_part.v
	for corner in slow typical fast ; do \
	  cp $(BASE_PART)/views/kvc_part_$$corner.spef $(ECO_HANDOFF)/ || exit 1 ; \
	done
	@for sdc in $(notdir $(TOP_HANDOFF_SDCS)) ; do \
	  test -s $(ECO_HANDOFF)/$$sdc || { echo "eco-handoff: no $$sdc" ; exit 1 ; } ; \
	  if grep -n -E '(^|[[:space:]])source[[:space:]]|/opt/|at_mean_arrival' $(ECO_HANDOFF)/$$sdc ; then \
	    echo "eco-handoff: $$sdc does not stand alone" ; exit 1 ; fi ; \
	done
	cd $(ECO_HANDOFF) && sha256sum * > $(ECO_HANDOFF_WORK)/SHA256SUMS && mv $(ECO_HANDOFF_WORK)/SHA256SUMS .
	@echo "eco-handoff: $$(ls $(ECO_HANDOFF) | wc -l) files in $(patsubst $(CURDIR)/%,%,$(ECO_HANDOFF))"
	touch $@

# Read the ECO's hand-off views back as the top's are read
eco-readback: $(ECO_STAMPS)/handoff.done
	@$(TOP_READBACK_ENV) READBACK_DIR=$(ECO_HANDOFF) READBACK_OUT=$(ECO_BUILD)/readback bash scripts/handoff_readback.sh

# The ECO's abstract against release 1.4's, which integration already holds
eco-lef-compare: $(ECO_STAMPS)/handoff.done
	@if cmp -s $(BASE_TOP)/handoff/kvc_top.lef $(ECO_HANDOFF)/kvc_top.lef ; then \
	  echo "eco-lef-compare: the ECO's kvc_top.lef equals release 1.4's" ; \
	else \
	  diff $(BASE_TOP)/handoff/kvc_top.lef $(ECO_HANDOFF)/kvc_top.lef | head -40 ; \
	  echo "eco-lef-compare: the ECO's kvc_top.lef differs from release 1.4's in $$(diff $(BASE_TOP)/handoff/kvc_top.lef $(ECO_HANDOFF)/kvc_top.lef | grep -c '^[<>]') lines" ; \
	  exit 1 ; \
	fi

eco-all: eco-gds eco-picture eco-region-picture eco-handoff

eco-clean:
	rm -rf $(ECO_BUILD)

# The project's checks on the ECO'd top with the base's partition: SLVT, outline, bus plan, spares
# with the ECO's used list, scan shift through every chain of the ECO netlist, the shift-mode clocks
# of both levels (and that check failing on bad constraints), hold cells, flat timing with the
# partitions' minimum input budgets and the clock report; then the ECO's hand-off read-back, its
# abstract against the base's, its supply sources, and the used-list check seen failing once.
ECO_CHECKS := $(abspath build/checks_eco)
ECO_CHECK_ARGS = CHECK_BUILD=$(ECO_CHECKS) SCAN_BUILD=$(ECO_CHECKS)/scan CHECK_TOP_DEF=$(ECO_BUILD)/final.def \
  CHECK_PART_DEF=$(BASE_PART)/final.def CHECK_PART_ABSTRACT=$(ECO_VIEWS)/kvc_part.lef \
  CHECK_PART_SYNTH=$(BASE_PART)/synth/kvc_part.v CHECK_TOP_SYNTH="$(BASE_TOP)/synth.v $(ECO_BUILD)/synth.v" \
  CHECK_PART_SIGNOFF=$(abspath build/signoff_kvc_part) CHECK_TOP_SIGNOFF=$(abspath build/signoff_$(ECO)) \
  CHECK_PART_SPARES=$(BASE_PART)/spares.tsv CHECK_TOP_SPARES=$(ECO_PLAN) CHECK_TOP_USED=$(ECO_USED) \
  CHECK_ECO_DEF=$(ECO_BUILD)/final.def CHECK_ECO_USED=$(ECO_USED) \
  CHECK_TARGETS="check-slvt check-outline check-bus-plan check-spares scan-shift check-shift-clocks check-shift-clocks-bad \
  check-hold-cells flat-timing clock-report"
.PHONY: eco-checks eco-bumps-check eco-chain-order
eco-checks:
	@failed="" ; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) checks $(ECO_CHECK_ARGS) || failed="$$failed checks" ; \
	for target in eco-readback eco-lef-compare eco-bumps-check ; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target" ; \
	done ; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) spares-used-bad $(ECO_CHECK_ARGS) || failed="$$failed spares-used-bad" ; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-chain-order || failed="$$failed eco-chain-order" ; \
	if [ -n "$$failed" ] ; then echo "eco-checks: FAIL:$$failed" ; exit 1 ; fi ; \
	echo "eco-checks: PASS"

# The ECO configuration's supply sources against the bumps of the base's power plan
eco-bumps-check: base
	python3 scripts/check_bumps.py signoff/$(ECO).toml $(BASE_TOP)/bumps/sources.toml

# Sign-off of the ECO'd top, one whole run on the machine at a time; the partition's run comes first
eco-signoff: $(ECO_STAMPS)/gds.done
	mkdir -p build && flock build/signoff.lock signoff run signoff/$(ECO).toml --out build/signoff_$(ECO)

# The scan chains of the ECO netlist in the base's order: the scan shift of the base's netlists
# writes the base's order, which the ECO's must equal line for line (eco-checks runs the ECO's)
ECO_CHAIN_ORDER ?= $(ECO_CHECKS)/scan/chain_order.txt
ECO_BASE_ORDER  := $(ECO_CHECKS)/base/scan/chain_order.txt
.PHONY: eco-chain-compare eco-chain-order-bad eco-hold-bad
eco-chain-order:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift $(ECO_CHECK_ARGS) \
	  CHECK_BUILD=$(ECO_CHECKS)/base SCAN_BUILD=$(ECO_CHECKS)/base/scan CHECK_TOP_DEF=$(BASE_TOP)/final.def > $(ECO_CHECKS)/base_scan.log 2>&1 \
	  || { tail -5 $(ECO_CHECKS)/base_scan.log ; echo "eco-chain-order: the base's scan shift fails" ; exit 1 ; }
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-chain-compare
eco-chain-compare:
	@test -s $(ECO_BASE_ORDER) || { echo "eco-chain-order: no chain order of the base's netlist" ; exit 1 ; }
	@test -s $(ECO_CHAIN_ORDER) || { echo "eco-chain-order: no chain order of the ECO netlist" ; exit 1 ; }
	@if cmp -s $(ECO_BASE_ORDER) $(ECO_CHAIN_ORDER) ; then \
	  echo "eco-chain-order: $$(grep -c . $(ECO_CHAIN_ORDER)) lines, equal to the base's" ; \
	else \
	  diff $(ECO_BASE_ORDER) $(ECO_CHAIN_ORDER) | head -10 ; \
	  echo "eco-chain-order: the ECO's chain order differs from the base's" ; exit 1 ; \
	fi

# The comparison on a copy of the ECO's chain order with the first two flops of chain 9 swapped,
# which must fail (run after eco-checks)
eco-chain-order-bad:
	@awk '$$1 == 9 && $$2 == 0 { first = $$0 ; next } $$1 == 9 && $$2 == 1 { print $$1, 0, $$3 ; sub(/ 0 /, " 1 ", first) ; print first ; next } { print }' \
	  $(ECO_CHAIN_ORDER) > $(ECO_CHECKS)/chain_order_swapped.txt
	@! cmp -s $(ECO_CHAIN_ORDER) $(ECO_CHECKS)/chain_order_swapped.txt || { echo "eco-chain-order-bad: the copy is not changed" ; exit 1 ; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-chain-compare ECO_CHAIN_ORDER=$(ECO_CHECKS)/chain_order_swapped.txt ; then \
	  echo "eco-chain-order-bad: the swapped order passes" ; exit 1 ; \
	else echo "eco-chain-order-bad: the swapped order fails, as it must" ; fi

# The ECO with no net held while its nets are routed, in a flow variant of its own: the router then
# moves neighbours, and the script's check of the other nets' wires must stop it
ECO_BAD_RESULTS := $(ECO_WORK)/results/asap7/$(TOP)/$(ECO_VARIANT)_unheld
ECO_BAD_LOGS    := $(ECO_WORK)/logs/asap7/$(TOP)/$(ECO_VARIANT)_unheld
eco-hold-bad: $(ECO_STAMPS)/synth.done
	rm -rf $(ECO_BAD_RESULTS) $(ECO_BAD_LOGS)
	mkdir -p $(ECO_BAD_RESULTS) $(ECO_BAD_LOGS)
	cp $(ECO_START_DB) $(ECO_BAD_RESULTS)/5_0_eco_start.odb
	cp $(ECO_START_SDC) $(ECO_BAD_RESULTS)/5_0_eco_start.sdc
	@if $(TOP_ORFS) WORK_HOME=$(ECO_WORK) TOP_VIEWS=$(ECO_VIEWS) TOP_BUMP_DIR=$(BASE_TOP)/bumps FLOW_VARIANT=$(ECO_VARIANT)_unheld ECO_SPARE_PLAN=$(ECO_PLAN) \
	  ECO_USED_SPARES=$(ECO_BAD_RESULTS)/spares_used.tsv ECO_ROUTING_LAYERS=$(ECO_ROUTING_LAYERS) ECO_HOLD_MARGIN=-100000 \
	  ECO_HOLD_COPIES=0 RUN_SCRIPT=$(abspath flow/scripts/top_eco_spares.tcl) RUN_LOG_NAME_STEM=5_4_eco_spares run \
	  > /dev/null 2>&1 ; then \
	  grep -E '^ECO: [0-9]+ nets (held|routed)' $(ECO_BAD_LOGS)/5_4_eco_spares.log ; \
	  echo "eco-hold-bad: the ECO without held nets passes its own checks" ; exit 1 ; \
	fi ; \
	grep -E '^ECO: [0-9]+ nets held|FLW-0990' $(ECO_BAD_LOGS)/5_4_eco_spares.log ; \
	if grep -q 'FLW-0990.*the wires of [0-9]* nets that the ECO does not route changed' $(ECO_BAD_LOGS)/5_4_eco_spares.log ; then \
	  echo "eco-hold-bad: the ECO without held nets stops at the check of the other nets' wires, as it must" ; \
	else echo "eco-hold-bad: the ECO without held nets fails for another reason" ; exit 1 ; fi

# The ECO's region with the used spares and the ECO's nets marked, for the record
ECO_PICTURE_AREA ?= 576 172 666 216
eco-region-picture: $(PICTURES)/$(ECO)_region.png
$(PICTURES)/$(ECO)_region.png: $(ECO_STAMPS)/final.done flow/scripts/top_picture.tcl
	TOP_PICTURE=$(ECO_BUILD)/region.png TOP_PICTURE_DEF=$(ECO_BUILD)/final.def PICTURE_USED=$(ECO_USED) PICTURE_PLAN=$(ECO_PLAN) \
	PICTURE_AREA="$(ECO_PICTURE_AREA)" TOP_PICTURE_WIDTH=1000 \
	TOP_PICTURE_TECH_LEF=$(TOP_TECH_LEF) TOP_PICTURE_LEFS="$(TOP_CELL_LEFS) $(TOP_SRAM_LEFS) $(ECO_VIEWS)/kvc_part.lef" \
	  $(TOP_OPENROAD) flow/scripts/top_picture.tcl > $(ECO_BUILD)/region_picture.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/region_picture.log ; exit 1 ; }
	mkdir -p $(PICTURES)
	cp $(ECO_BUILD)/region.png $@
	@echo "eco-region-picture: $@, $$(stat -c %s $@) bytes"

# Copy the ECO's pictures into runs/, as make pictures does for the levels
.PHONY: eco-pictures
eco-pictures: eco-picture eco-region-picture
	cp $(PICTURES)/$(ECO)_region.png runs/
	cp $(PICTURES)/$(ECO)_routed.png runs/$(ECO)_spares_routed.png
