# Project checks of both levels: flat timing, SLVT share, outline and bus plan

CHECK_BUILD    ?= $(abspath build/checks)
CHECK_CPUS     ?= 0-1
CHECK_THREADS  ?= 2
CHECK_PIN      := taskset -c $(CHECK_CPUS)
CHECK_PLATFORM := $(FLOW_HOME)/platforms/asap7
CHECK_LIBS_DIR := $(CHECK_PLATFORM)/lib/NLDM
CHECK_OPENROAD  = $(CHECK_PIN) openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit

# Names of the levels: the partition's module, which the top holds four copies of, and the top's
CHECK_PART_NAME ?= kvc_part
CHECK_TOP_NAME  ?= kvc_top

# Layouts: the routed ones once they exist, else the placed ones. Give other files on the command
# line, for example CHECK_PART_DEF=build/kvc_part/def/5_route.def.
first_file      = $(firstword $(wildcard $(1)) $(lastword $(1)))
CHECK_PART_DEF ?= $(call first_file,$(abspath build/kvc_part/final.def build/kvc_part/def/3_5_place_dp.def))
CHECK_TOP_DEF  ?= $(call first_file,$(abspath build/kvc_top/final.def build/kvc_top/placed.def))
CHECK_PART_ABSTRACT ?= $(abspath build/kvc_top/views/kvc_part.lef)
CHECK_PART_SYNTH    ?= $(abspath build/kvc_part/synth/kvc_part.v)
CHECK_TOP_SYNTH     ?= $(abspath build/kvc_top/synth.v)
CHECK_TOP_HANDOFF   ?= $(abspath build/kvc_top/handoff)

# Constraints, which both grades share
CHECK_PART_SDC       ?= $(abspath constraints/kvc_part.sdc)
CHECK_TOP_SDC        ?= $(abspath constraints/kvc_top.sdc)
CHECK_TOP_SHIFT_SDC  ?= $(abspath constraints/kvc_top_shift.sdc)

# Extracted parasitics of each level at the slow and the fast corner, as each level's whole
# sign-off run extracted them (make part-signoff, make top-signoff)
CHECK_PART_SIGNOFF   ?= $(abspath build/signoff_kvc_part)
CHECK_TOP_SIGNOFF    ?= $(abspath build/signoff_kvc_top)
CHECK_PART_SPEF_SLOW ?= $(CHECK_PART_SIGNOFF)/parasitics/SS.spef
CHECK_PART_SPEF_FAST ?= $(CHECK_PART_SIGNOFF)/parasitics/FF.spef
CHECK_TOP_SPEF_SLOW  ?= $(CHECK_TOP_SIGNOFF)/parasitics/SS.spef
CHECK_TOP_SPEF_FAST  ?= $(CHECK_TOP_SIGNOFF)/parasitics/FF.spef

# Cells of every threshold voltage, so that no cell of the netlists goes without a model
CHECK_TECH_LEF := $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef
CHECK_SRAMS    := fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_256x256
CHECK_CELL_LEFS := $(foreach vt,R L SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach sram,$(CHECK_SRAMS),$(CHECK_PLATFORM)/lef/$(sram).lef)
check_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(CHECK_LIBS_DIR)/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
  $(foreach sram,$(CHECK_SRAMS),$(CHECK_LIBS_DIR)/$(sram).lib)
CHECK_SLOW_LIBS := $(call check_libs,SS)
CHECK_FAST_LIBS := $(call check_libs,FF)

CHECK_PART_NETLIST = $(CHECK_BUILD)/netlist/$(CHECK_PART_NAME).v
CHECK_TOP_NETLIST  = $(CHECK_BUILD)/netlist/$(CHECK_TOP_NAME).v
CHECK_LAYOUT_ENV = TECH_LEF=$(CHECK_TECH_LEF) CELL_LEFS="$(CHECK_CELL_LEFS)" PART_ABSTRACT=$(CHECK_PART_ABSTRACT) \
  PART_DEF=$(CHECK_PART_DEF) TOP_DEF=$(CHECK_TOP_DEF) PART_NAME=$(CHECK_PART_NAME) TOP_NAME=$(CHECK_TOP_NAME)

.PHONY: checks check-netlists check-slvt check-outline check-bus-plan flat-timing flat-timing-estimate \
  repair-buffers repair-buffers-unknown check-hold-cells check-spares spares-bad \
  spares-used-bad flat-timing-reference-bad check-handoff-readback n2-checks

# Each level's netlist from its layout, and the placement estimate of its wires for development
define check_views
	@mkdir -p $(CHECK_BUILD)/netlist $(CHECK_BUILD)/estimate
	@echo "check-netlists: $(1) from $(patsubst $(CURDIR)/%,%,$(2))"
	@TECH_LEF=$(CHECK_TECH_LEF) VIEW_LEFS="$(CHECK_CELL_LEFS) $(3)" VIEW_LIBS="$(CHECK_SLOW_LIBS)" VIEW_DEF=$(2) \
	VIEW_NETLIST=$(CHECK_BUILD)/netlist/$(1).v $(4) PLATFORM_DIR=$(CHECK_PLATFORM) \
	  $(CHECK_OPENROAD) scripts/level_views.tcl > $(CHECK_BUILD)/netlist/$(1).log 2>&1 \
	  || { tail -20 $(CHECK_BUILD)/netlist/$(1).log ; exit 1 ; }
endef

check-netlists:
	$(call check_views,$(CHECK_PART_NAME),$(CHECK_PART_DEF),,)
	$(call check_views,$(CHECK_TOP_NAME),$(CHECK_TOP_DEF),$(CHECK_PART_ABSTRACT),)

# SLVT share over both levels
check-slvt: check-netlists
	python3 scripts/check_slvt.py --part $(CHECK_PART_NETLIST) --top $(CHECK_TOP_NETLIST) \
	  --part-name $(CHECK_PART_NAME) --top-name $(CHECK_TOP_NAME)

# Outline, channels, utilization and cell count
# Cells of the block, four partitions and the top, at most the target of release 1.2: release
# 1.1's 106,607 and 2%. Spare cells do not count against it.
CHECK_CELL_LIMIT ?= 108700
check-outline:
	@mkdir -p $(CHECK_BUILD)
	@$(CHECK_LAYOUT_ENV) PART_SYNTH_NETLIST=$(CHECK_PART_SYNTH) CHECK_CELL_LIMIT=$(CHECK_CELL_LIMIT) \
	  $(CHECK_OPENROAD) scripts/check_outline.tcl > $(CHECK_BUILD)/outline.log 2>&1 ; \
	  status=$$? ; grep -E '^check(_outline:| )' $(CHECK_BUILD)/outline.log ; test $$status -eq 0

# Bus plan, station for station
check-bus-plan:
	@mkdir -p $(CHECK_BUILD)
	@$(CHECK_LAYOUT_ENV) $(CHECK_OPENROAD) scripts/check_bus_plan.tcl > $(CHECK_BUILD)/bus_plan.log 2>&1 ; \
	  status=$$? ; grep -E '^check(_bus_plan:| )' $(CHECK_BUILD)/bus_plan.log ; test $$status -eq 0

# Cells that the flow added to each level, by cause and net class, one table a level
repair-buffers:
	@mkdir -p $(CHECK_BUILD)
	python3 scripts/repair_buffers.py --level $(CHECK_PART_NAME) --def $(CHECK_PART_DEF) --synth $(CHECK_PART_SYNTH) \
	  --lef $(CHECK_CELL_LEFS) --out $(CHECK_BUILD)/repair_buffers_$(CHECK_PART_NAME).txt
	python3 scripts/repair_buffers.py --level $(CHECK_TOP_NAME) --partition $(CHECK_PART_NAME) --def $(CHECK_TOP_DEF) \
	  --synth $(CHECK_TOP_SYNTH) --lef $(CHECK_CELL_LEFS) $(CHECK_PART_ABSTRACT) --out $(CHECK_BUILD)/repair_buffers_$(CHECK_TOP_NAME).txt

# Hold repair cells of the block, four partitions and the top, at most the target of release 1.2:
# twice release 1.1's 1,848
CHECK_HOLD_CELLS ?= 3700
check-hold-cells: repair-buffers
	python3 scripts/check_hold_cells.py --part $(CHECK_BUILD)/repair_buffers_$(CHECK_PART_NAME).txt \
	  --top $(CHECK_BUILD)/repair_buffers_$(CHECK_TOP_NAME).txt --part-name $(CHECK_PART_NAME) --top-name $(CHECK_TOP_NAME) \
	  --limit $(CHECK_HOLD_CELLS)

# The same on a copy of the top's layout with one hold buffer renamed to a name that no step of the
# flow gives: this run must fail
repair-buffers-unknown:
	@mkdir -p $(CHECK_BUILD)
	@awk '!done && /^ *- hold[0-9]+ / { sub(/- hold[0-9]+ /, "- spare_buffer ") ; done = 1 } { print }' \
	  $(CHECK_TOP_DEF) > $(CHECK_BUILD)/repair_buffers_unknown.def
	@grep -q -- '- spare_buffer ' $(CHECK_BUILD)/repair_buffers_unknown.def
	@status=0 ; python3 scripts/repair_buffers.py --level $(CHECK_TOP_NAME) --partition $(CHECK_PART_NAME) \
	  --def $(CHECK_BUILD)/repair_buffers_unknown.def --synth $(CHECK_TOP_SYNTH) --lef $(CHECK_CELL_LEFS) $(CHECK_PART_ABSTRACT) \
	  || status=$$? ; \
	  rm -f $(CHECK_BUILD)/repair_buffers_unknown.def ; \
	  test $$status -ne 0 && echo "repair-buffers-unknown: the renamed cell fails, as it must"

# Spare cells of each level against the plan that their insertion wrote. Both levels run; the
# target fails if either does.
CHECK_PART_SPARES ?= $(abspath build/kvc_part/spares.tsv)
CHECK_TOP_SPARES  ?= $(abspath build/kvc_top/spares.tsv)
# The spares of the top that an ECO took into use, for a layout after one (make eco-checks)
CHECK_TOP_USED    ?=
check-spares:
	@failed=0 ; \
	python3 scripts/check_spares.py --level $(CHECK_PART_NAME) --def $(CHECK_PART_DEF) --plan $(CHECK_PART_SPARES) \
	  --lef $(CHECK_CELL_LEFS) || failed=1 ; \
	python3 scripts/check_spares.py --level $(CHECK_TOP_NAME) --partition $(CHECK_PART_NAME) --def $(CHECK_TOP_DEF) \
	  --plan $(CHECK_TOP_SPARES) --lef $(CHECK_CELL_LEFS) $(CHECK_PART_ABSTRACT) $(if $(CHECK_TOP_USED),--used $(CHECK_TOP_USED)) \
	  || failed=1 ; \
	test $$failed -eq 0

# Run the partition's check on one copy of its layout, which must fail at the given check
SPARES_BAD := $(CHECK_BUILD)/spares_bad
define spares_bad_run
	@status=0 ; python3 scripts/check_spares.py --level $(CHECK_PART_NAME) --def $(SPARES_BAD)/$(1).def \
	  --plan $(CHECK_PART_SPARES) --lef $(CHECK_CELL_LEFS) > $(SPARES_BAD)/$(1).log 2>&1 || status=$$? ; \
	  rm -f $(SPARES_BAD)/$(1).def ; grep '^check_spares: FAIL' $(SPARES_BAD)/$(1).log ; \
	  if [ $$status -ne 0 ] && grep -qE '^check_spares: FAIL .*\b$(2)\b' $(SPARES_BAD)/$(1).log ; then \
	    echo "spares-bad: $(3) fails at $(2), as it must" ; \
	  else echo "spares-bad: $(3) does not fail at $(2)" ; exit 1 ; fi
endef

# The same on three copies of the partition's layout made bad: the most isolated cluster removed,
# one spare flop resized, and one spare gate's input moved behind a buffer on the tie net. The
# layout itself must pass first, or the failures prove nothing.
spares-bad:
	@mkdir -p $(SPARES_BAD)
	@python3 scripts/check_spares.py --level $(CHECK_PART_NAME) --def $(CHECK_PART_DEF) --plan $(CHECK_PART_SPARES) \
	  --lef $(CHECK_CELL_LEFS) > $(SPARES_BAD)/layout.log 2>&1 \
	  || { tail -3 $(SPARES_BAD)/layout.log ; echo "spares-bad: the layout itself fails" ; exit 1 ; }

# Remove the cluster farthest from its nearest neighbour, components and pins
	@tag=$$(awk 'NR > 1 { tag = $$1 ; sub(/_[^_]+$$/, "", tag) ; count[tag]++ ; x[tag] += $$4 ; y[tag] += $$5 } \
	  END { best = -1 ; \
	    for (c in count) { near = -1 ; \
	      for (d in count) if (d != c) { \
	        distance = (x[c] / count[c] - x[d] / count[d]) ^ 2 + (y[c] / count[c] - y[d] / count[d]) ^ 2 ; \
	        if (near < 0 || distance < near) near = distance } ; \
	      if (near > best) { best = near ; pick = c } } ; \
	    print pick }' $(CHECK_PART_SPARES)) ; \
	  test -n "$$tag" || { echo "spares-bad: the plan has fewer than two clusters" ; exit 1 ; } ; \
	  awk -v tag=$$tag -v count=$$(grep -c "^$${tag}_" $(CHECK_PART_SPARES)) ' \
	    /^COMPONENTS / { $$2 -= count ; section = "components" } \
	    /^NETS / { section = "nets" } \
	    /^END / { section = "" } \
	    section == "components" && $$0 ~ "^ *- " tag "_[0-9a-z]+ " { next } \
	    section == "nets" { gsub("[(] " tag "_[0-9a-z]+ [^ ]+ [)]", "") } \
	    { print }' $(CHECK_PART_DEF) > $(SPARES_BAD)/removed.def ; \
	  ! grep -qE -- "(- $${tag}_([0-9]+|tie) |[(] $${tag}_)" $(SPARES_BAD)/removed.def && echo "spares-bad: $$tag removed"
	$(call spares_bad_run,removed,distance,the layout without its most isolated cluster)

# Resize the first spare flop
	@awk '!done && /^ *- spare_c[0-9]+_[0-9]+ SDFHx1_ASAP7_75t_R / { sub(/ SDFHx1_/, " SDFHx2_") ; done = 1 } { print }' \
	  $(CHECK_PART_DEF) > $(SPARES_BAD)/resized.def
	@grep -qE -- '- spare_c[0-9]+_[0-9]+ SDFHx2_ASAP7_75t_R ' $(SPARES_BAD)/resized.def
	$(call spares_bad_run,resized,plan,the layout with a spare flop resized)

# Move the first spare gate's first input from the tie net onto a new net behind a buffer
	@set -- $$(awk 'NR > 1 && $$3 !~ /^(SDF|TIE)/ { print $$1, $$4, $$5 ; exit }' $(CHECK_PART_SPARES)) ; \
	  awk -v gate=$$1 -v x=$$2 -v y=$$3 ' \
	    BEGIN { net = gate ; sub(/_[^_]+$$/, "_tielo", net) } \
	    /^UNITS DISTANCE MICRONS / { units = $$4 } \
	    /^COMPONENTS / || /^NETS / { $$2++ } \
	    /^END COMPONENTS/ { printf "    - rebuffer_spares_bad BUFx2_ASAP7_75t_R + PLACED ( %d %d ) N ;\n", \
	      int(x * units + 0.5), int(y * units + 0.5) } \
	    /^ *- / { tie = $$2 == net } \
	    tie && !done && match($$0, "[(] " gate " [^ ]+ [)]") { \
	      pin = substr($$0, RSTART + length(gate) + 3, RLENGTH - length(gate) - 5) ; \
	      $$0 = substr($$0, 1, RSTART - 1) "( rebuffer_spares_bad A )" substr($$0, RSTART + RLENGTH) ; done = 1 } \
	    /^END NETS/ && done { printf "    - net_spares_bad ( rebuffer_spares_bad Y ) ( %s %s ) + USE SIGNAL ;\n", gate, pin } \
	    { print }' $(CHECK_PART_DEF) > $(SPARES_BAD)/buffered.def
	@grep -q -- '- net_spares_bad ( rebuffer_spares_bad Y ) ( spare_c' $(SPARES_BAD)/buffered.def
	$(call spares_bad_run,buffered,ties,the layout with a buffer between a tie cell and a spare gate)

# Spares of the top that an ECO took into use. The layout must pass with the ECO's own used list
# first, then fail with its first spare left out of the list, naming that spare.
CHECK_ECO_DEF  ?= $(abspath build/kvc_top_eco/final.def)
CHECK_ECO_USED ?= $(abspath build/kvc_top_eco/spares_used.tsv)
SPARES_USED_BAD := $(CHECK_BUILD)/spares_used_bad
spares_used_check = python3 scripts/check_spares.py --level $(CHECK_TOP_NAME) --partition $(CHECK_PART_NAME) \
  --def $(CHECK_ECO_DEF) --plan $(CHECK_TOP_SPARES) --lef $(CHECK_CELL_LEFS) $(CHECK_PART_ABSTRACT) --used $(1) \
  > $(SPARES_USED_BAD)/$(2).log 2>&1
spares-used-bad:
	@mkdir -p $(SPARES_USED_BAD)
	@$(call spares_used_check,$(CHECK_ECO_USED),layout) \
	  || { tail -3 $(SPARES_USED_BAD)/layout.log ; echo "spares-used-bad: the layout fails with its own used list" ; exit 1 ; }
	@grep -E '^check_spares: (used: [0-9]+ used|distance: ([0-9]+|no) cells? uncovered)' $(SPARES_USED_BAD)/layout.log

# Drop the first used spare from a copy of the list
	@spare=$$(awk 'NR > 1 && NF { print $$1 ; exit }' $(CHECK_ECO_USED)) ; \
	  test -n "$$spare" || { echo "spares-used-bad: the used list names no spare" ; exit 1 ; } ; \
	  awk -F '\t' -v spare=$$spare 'NR == 1 || $$1 != spare' $(CHECK_ECO_USED) > $(SPARES_USED_BAD)/dropped.tsv ; \
	  echo "spares-used-bad: $$spare left out of the used list" ; \
	  status=0 ; $(call spares_used_check,$(SPARES_USED_BAD)/dropped.tsv,dropped) || status=$$? ; \
	  grep -E '^check_spares: (FAIL|used: .* is in use)' $(SPARES_USED_BAD)/dropped.log ; \
	  if [ $$status -ne 0 ] && grep -qE '^check_spares: FAIL .*\bused\b' $(SPARES_USED_BAD)/dropped.log \
	    && grep -qF " $$spare is in use, but the used list does not name it" $(SPARES_USED_BAD)/dropped.log ; then \
	    echo "spares-used-bad: the list without $$spare fails at used, as it must" ; \
	  else echo "spares-used-bad: the list without $$spare does not fail at used" ; exit 1 ; fi

# Flat timing at both corners in both modes, one session each. Every run goes ahead; the target
# fails if any does.
define flat_runs
	@failed=0 ; \
	for corner in slow fast ; do \
	  for mode in func shift ; do \
	    libs="$(CHECK_SLOW_LIBS)" ; top_spef=$(1) ; part_spef=$(2) ; \
	    if [ $$corner = fast ] ; then libs="$(CHECK_FAST_LIBS)" ; top_spef=$(3) ; part_spef=$(4) ; fi ; \
	    sdc=$(CHECK_TOP_SDC) ; test $$mode = func || sdc=$(CHECK_TOP_SHIFT_SDC) ; \
	    log=$(CHECK_BUILD)/flat/$(5)$${corner}_$$mode.log ; \
	    echo "flat-timing: corner $$corner, mode $$mode, log $${log#$(CURDIR)/}" ; \
	    $(call flat_session,$$corner,$$mode,"$$libs",$$sdc,$(CHECK_TOP_NETLIST),$$top_spef,$$part_spef,$$log) $(6) \
	      $(CHECK_PIN) sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl > $$log 2>&1 ; \
	    status=$$? ; \
	    grep -E '^flat_timing: (setup|hold|PLACEMENT|[0-9]+ (drivers|loaded|of|unconstrained)|PASS|FAIL|no |.* not $(if $(FLAT_PORT_REFERENCE),|port (reference|paths)))' $$log ; \
	    if [ $$status -ne 0 ] || ! grep -q '^flat_timing: PASS' $$log ; then failed=1 ; fi ; \
	  done ; \
	done ; \
	test $$failed -eq 0
endef

# Least setup slack of the flat timing, in ps, in every corner and mode, at the 909 ps period of
# the 1.1 GHz grade
FLAT_MIN_SETUP ?= 0

# Reference of the top's port delays: empty for the constraints' own, top_mean for the mean clock
# arrival at the top's own registers at each corner, which the top's own timing counts from
FLAT_PORT_REFERENCE ?=

# Settings of one session: corner, mode, libraries, constraints, top netlist, top and partition
# parasitics, log. The constraints with the top's mean reference go beside the log.
flat_session = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_LIBS=$(3) FLAT_SDC=$(4) FLAT_THREADS=$(CHECK_THREADS) \
  FLAT_TOP=$(CHECK_TOP_NAME) FLAT_PART=$(CHECK_PART_NAME) TOP_NETLIST=$(5) PART_NETLIST=$(CHECK_PART_NETLIST) \
  TOP_SPEF=$(6) PART_SPEF=$(7) FLAT_PART_SDC=$(CHECK_PART_SDC) FLAT_MIN_SETUP=$(FLAT_MIN_SETUP) \
  FLAT_PORT_REFERENCE=$(FLAT_PORT_REFERENCE) FLAT_SDC_COPY=$$(dirname $(8))/$$(basename $(8) .log).sdc

flat-timing: check-netlists
	@mkdir -p $(CHECK_BUILD)/flat
	$(call flat_runs,$(CHECK_TOP_SPEF_SLOW),$(CHECK_PART_SPEF_SLOW),$(CHECK_TOP_SPEF_FAST),$(CHECK_PART_SPEF_FAST),,)

# Placement estimate: wires from the placed layouts and ideal clocks. For development only; its
# results are labelled as estimates and stand for no sign-off figure.
flat-timing-estimate:
	$(call check_views,$(CHECK_PART_NAME),$(CHECK_PART_DEF),,VIEW_ESTIMATE_SPEF=$(CHECK_BUILD)/estimate/$(CHECK_PART_NAME).spef)
	$(call check_views,$(CHECK_TOP_NAME),$(CHECK_TOP_DEF),$(CHECK_PART_ABSTRACT),VIEW_ESTIMATE_SPEF=$(CHECK_BUILD)/estimate/$(CHECK_TOP_NAME).spef)
	@mkdir -p $(CHECK_BUILD)/flat
	$(call flat_runs,$(CHECK_BUILD)/estimate/$(CHECK_TOP_NAME).spef,$(CHECK_BUILD)/estimate/$(CHECK_PART_NAME).spef,$(CHECK_BUILD)/estimate/$(CHECK_TOP_NAME).spef,$(CHECK_BUILD)/estimate/$(CHECK_PART_NAME).spef,estimate_,FLAT_ESTIMATE=1 FLAT_MIN_SETUP=0)

# The top's mean reference at the slow corner in functional mode, on the netlists and on two bad
# inputs: a copy of the top's netlist whose reg_clk port drives nothing, and a copy of the
# constraints without at_mean_arrival. The netlists must give a figure for both clocks, and both
# bad runs must stop at the port reference.
FLAT_BAD := $(CHECK_BUILD)/flat_bad
flat_bad_run = $(call flat_session,slow,func,"$(CHECK_SLOW_LIBS)",$(2),$(1),$(CHECK_TOP_SPEF_SLOW),$(CHECK_PART_SPEF_SLOW),$(3)) \
  FLAT_PORT_REFERENCE=top_mean $(CHECK_PIN) sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl > $(3) 2>&1
flat-timing-reference-bad: check-netlists
	@mkdir -p $(FLAT_BAD)
	@echo "flat-timing-reference-bad: the netlists, log $(patsubst $(CURDIR)/%,%,$(FLAT_BAD))/netlists.log"
	@$(call flat_bad_run,$(CHECK_TOP_NETLIST),$(CHECK_TOP_SDC),$(FLAT_BAD)/netlists.log) ; \
	  grep -E '^flat_timing: (port reference|FAIL)' $(FLAT_BAD)/netlists.log ; \
	  for clock in clk reg_clk ; do \
	    grep -qE "^flat_timing: port reference $$clock, corner slow: -?[0-9.]+ ps" $(FLAT_BAD)/netlists.log \
	      || { echo "flat-timing-reference-bad: the netlists give no figure for $$clock" ; exit 1 ; } ; \
	  done

# Move every connection of the top's reg_clk port onto a new net that nothing drives
	@awk '!declared && /^ *wire / { print " wire reg_clk_open;" ; declared = 1 } \
	  /^ *(input|output|wire) / { print ; next } { gsub(/\(reg_clk\)/, "(reg_clk_open)") ; print }' \
	  $(CHECK_TOP_NETLIST) > $(FLAT_BAD)/open_clock.v
	@grep -q '(reg_clk_open)' $(FLAT_BAD)/open_clock.v && ! grep -q '(reg_clk)' $(FLAT_BAD)/open_clock.v

# Take the references from the clocks' edges instead of at_mean_arrival
	@sed -E 's/\[at_mean_arrival ([a-z_]+)\]/[list -clock \1]/' $(CHECK_TOP_SDC) > $(FLAT_BAD)/no_reference.sdc
	@grep -q 'list -clock' $(FLAT_BAD)/no_reference.sdc && ! grep -q at_mean_arrival $(FLAT_BAD)/no_reference.sdc
	@failed=0 ; \
	for run in open_clock no_reference ; do \
	  netlist=$(CHECK_TOP_NETLIST) ; sdc=$(CHECK_TOP_SDC) ; \
	  if [ $$run = open_clock ] ; then netlist=$(FLAT_BAD)/open_clock.v ; else sdc=$(FLAT_BAD)/no_reference.sdc ; fi ; \
	  echo "flat-timing-reference-bad: $$run, log $(patsubst $(CURDIR)/%,%,$(FLAT_BAD))/$$run.log" ; \
	  status=0 ; $(call flat_bad_run,$$netlist,$$sdc,$(FLAT_BAD)/$$run.log) || status=$$? ; \
	  grep -E '^flat_timing: (port reference|FAIL)' $(FLAT_BAD)/$$run.log ; \
	  if [ $$status -ne 0 ] && grep -q '^flat_timing: port reference: ' $(FLAT_BAD)/$$run.log ; then \
	    echo "flat-timing-reference-bad: $$run fails at the port reference, as it must" ; \
	  else echo "flat-timing-reference-bad: $$run does not fail at the port reference" ; failed=1 ; fi ; \
	done ; \
	rm -f $(FLAT_BAD)/open_clock.v ; test $$failed -eq 0

# Shift-mode clocks: under each level's shift-mode constraints every scan flop takes a rising clock
# edge, so that the timer checks its scan input (scripts/check_shift_clocks.tcl). The bad input is a
# copy of the partition's shift-mode constraints that holds the scan_en port at 1 instead of the
# flops' SE pins: the clock gates then pass only the falling edge, and the check must fail on it.
CHECK_PART_SHIFT_SDC ?= $(abspath constraints/kvc_part_shift.sdc)
CHECK_SHIFT := $(CHECK_BUILD)/shift_clocks
shift_clocks_run = SHIFT_LEVEL=$(1) SHIFT_DEF=$(2) SHIFT_SDC=$(3) SHIFT_LEFS="$(CHECK_CELL_LEFS) $(4)" \
  SHIFT_BLOCK_LIB=$(5) SHIFT_LIBS="$(CHECK_FAST_LIBS)" TECH_LEF=$(CHECK_TECH_LEF) \
  $(CHECK_OPENROAD) scripts/check_shift_clocks.tcl > $(6) 2>&1
.PHONY: check-shift-clocks check-shift-clocks-bad
# CHECK_SHIFT_LEVELS=part checks the partition alone, as continuous integration does on its placement.
CHECK_SHIFT_LEVELS ?= part top
check-shift-clocks:
	@mkdir -p $(CHECK_SHIFT)
	@failed=0 ; logs="" ; \
	$(if $(filter part,$(CHECK_SHIFT_LEVELS)),$(call shift_clocks_run,$(CHECK_PART_NAME),$(CHECK_PART_DEF),$(CHECK_PART_SHIFT_SDC),,,$(CHECK_SHIFT)/$(CHECK_PART_NAME).log) \
	  || failed=1 ; logs="$$logs $(CHECK_SHIFT)/$(CHECK_PART_NAME).log" ;) \
	$(if $(filter top,$(CHECK_SHIFT_LEVELS)),$(call shift_clocks_run,$(CHECK_TOP_NAME),$(CHECK_TOP_DEF),$(CHECK_TOP_SHIFT_SDC),$(CHECK_PART_ABSTRACT),$(CHECK_PART_LIB_FAST),$(CHECK_SHIFT)/$(CHECK_TOP_NAME).log) \
	  || failed=1 ; logs="$$logs $(CHECK_SHIFT)/$(CHECK_TOP_NAME).log" ;) \
	test -n "$$logs" || { echo "check-shift-clocks: no level in CHECK_SHIFT_LEVELS" ; exit 1 ; } ; \
	grep -h '^check_shift_clocks' $$logs ; \
	test $$failed -eq 0 && echo "check-shift-clocks: PASS" || { echo "check-shift-clocks: FAIL" ; exit 1 ; }

check-shift-clocks-bad:
	@mkdir -p $(CHECK_SHIFT)
	@sed -e '/^set scan_flops /,/^}/c\set_case_analysis 1 [get_ports scan_en]' $(CHECK_PART_SHIFT_SDC) > $(CHECK_SHIFT)/port_case.sdc
	@grep -q '^set_case_analysis 1 \[get_ports scan_en\]$$' $(CHECK_SHIFT)/port_case.sdc && ! grep -q scan_flops $(CHECK_SHIFT)/port_case.sdc \
	  || { echo "check-shift-clocks-bad: the bad copy of the constraints was not made" ; exit 1 ; }
	@status=0 ; \
	$(call shift_clocks_run,$(CHECK_PART_NAME),$(CHECK_PART_DEF),$(CHECK_SHIFT)/port_case.sdc,,,$(CHECK_SHIFT)/port_case.log) \
	  || status=$$? ; \
	grep -h '^check_shift_clocks' $(CHECK_SHIFT)/port_case.log ; \
	if [ $$status -ne 0 ] && grep -q 'get no rising clock edge' $(CHECK_SHIFT)/port_case.log ; then \
	  echo "check-shift-clocks-bad: scan_en held at the port fails, as it must" ; \
	else echo "check-shift-clocks-bad: scan_en held at the port does not fail" ; exit 1 ; fi

# Every project check of both levels, the scan shift, the clock report and the hand-off read-back
# included; each runs even when an earlier one fails
CHECK_TARGETS ?= check-slvt check-outline check-bus-plan check-spares scan-shift check-shift-clocks \
  check-shift-clocks-bad check-hold-cells flat-timing clock-report top-handoff-readback
checks:
	@failed="" ; \
	for target in $(CHECK_TARGETS) ; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target" ; \
	done ; \
	if [ -n "$$failed" ] ; then echo "checks: FAIL:$$failed" ; exit 1 ; fi ; \
	echo "checks: PASS"

# Clock arrivals and skew of each level at both corners with propagated clocks, one session each.
# The top reads each partition as a block through its timing view of that corner.
CHECK_PART_LIB_SLOW ?= $(dir $(CHECK_PART_ABSTRACT))$(CHECK_PART_NAME)_slow.lib
CHECK_PART_LIB_FAST ?= $(dir $(CHECK_PART_ABSTRACT))$(CHECK_PART_NAME)_fast.lib
CHECK_CLOCK := $(CHECK_BUILD)/clock

# Run one level at one corner: level, corner, netlist, parasitics, constraints, table, block view,
# partition of a top
define clock_run
CLOCK_LEVEL=$(1) CLOCK_CORNER=$(2) CLOCK_NETLIST=$(3) CLOCK_SPEF=$(4) CLOCK_SDC=$(5) CLOCK_TABLE=$(6) \
  CLOCK_BLOCK_LIB=$(7) CLOCK_PARTITION=$(8) CLOCK_THREADS=$(CHECK_THREADS) \
  CLOCK_LIBS="$$(if [ $(2) = fast ] ; then echo "$(CHECK_FAST_LIBS)" ; else echo "$(CHECK_SLOW_LIBS)" ; fi)" \
  $(CHECK_PIN) sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/clock_report.tcl
endef

.PHONY: clock-report clock-report-bad
clock-report: check-netlists
	@mkdir -p $(CHECK_CLOCK)
	@failed="" ; \
	for kind in part top ; do \
	  if [ $$kind = part ] ; then \
	    level=$(CHECK_PART_NAME) ; sdc=$(CHECK_PART_SDC) ; partition="" ; \
	  else level=$(CHECK_TOP_NAME) ; sdc=$(CHECK_TOP_SDC) ; partition=$(CHECK_PART_NAME) ; fi ; \
	  rm -f $(CHECK_BUILD)/clock_$$level.txt ; \
	  for corner in slow fast ; do \
	    case $$kind.$$corner in \
	      part.slow) spef=$(CHECK_PART_SPEF_SLOW) ; block="" ;; \
	      part.fast) spef=$(CHECK_PART_SPEF_FAST) ; block="" ;; \
	      top.slow) spef=$(CHECK_TOP_SPEF_SLOW) ; block=$(CHECK_PART_LIB_SLOW) ;; \
	      top.fast) spef=$(CHECK_TOP_SPEF_FAST) ; block=$(CHECK_PART_LIB_FAST) ;; \
	    esac ; \
	    table=$(CHECK_CLOCK)/$${level}_$$corner.txt ; log=$(CHECK_CLOCK)/$${level}_$$corner.log ; \
	    rm -f $$table ; \
	    echo "clock-report: $$level, corner $$corner, log $${log#$(CURDIR)/}" ; \
	    $(call clock_run,$$level,$$corner,$(CHECK_BUILD)/netlist/$$level.v,$$spef,$$sdc,$$table,$$block,$$partition) \
	      > $$log 2>&1 ; \
	    status=$$? ; \
	    if [ $$status -eq 0 ] && [ -s $$table ] ; then \
	      cat $$table ; echo ; cat $$table >> $(CHECK_BUILD)/clock_$$level.txt ; echo >> $(CHECK_BUILD)/clock_$$level.txt ; \
	    else \
	      grep '^clock_report: FAIL' $$log || tail -5 $$log ; failed="$$failed $$level/$$corner" ; \
	    fi ; \
	  done ; \
	done ; \
	if [ -n "$$failed" ] ; then echo "clock_report: FAIL$$failed" ; exit 1 ; fi ; \
	echo "clock_report: done"

# The partition's slow corner run on a copy of its netlist whose clock port drives nothing, and on
# a parasitics file that does not exist: both runs must fail. The netlist itself must pass first.
CLOCK_BAD := $(CHECK_BUILD)/clock_bad
clock-report-bad: check-netlists
	@mkdir -p $(CLOCK_BAD)
	@$(call clock_run,$(CHECK_PART_NAME),slow,$(CHECK_PART_NETLIST),$(CHECK_PART_SPEF_SLOW),$(CHECK_PART_SDC),$(CLOCK_BAD)/layout.txt,,) \
	  > $(CLOCK_BAD)/layout.log 2>&1 || { tail -3 $(CLOCK_BAD)/layout.log ; echo "clock-report-bad: the netlist itself fails" ; exit 1 ; }

# Move every connection of the clock port onto a new net that nothing drives
	@awk '!declared && /^ *wire / { print " wire clk_open;" ; declared = 1 } \
	  /^ *(input|output|wire) / { print ; next } { gsub(/\(clk\)/, "(clk_open)") ; print }' \
	  $(CHECK_PART_NETLIST) > $(CLOCK_BAD)/open_clock.v
	@grep -q '(clk_open)' $(CLOCK_BAD)/open_clock.v && ! grep -q '(clk)' $(CLOCK_BAD)/open_clock.v
	@failed=0 ; \
	for run in open_clock missing_spef ; do \
	  netlist=$(CHECK_PART_NETLIST) ; spef=$(CHECK_PART_SPEF_SLOW) ; \
	  if [ $$run = open_clock ] ; then netlist=$(CLOCK_BAD)/open_clock.v ; else spef=$(CLOCK_BAD)/missing.spef ; fi ; \
	  status=0 ; \
	  $(call clock_run,$(CHECK_PART_NAME),slow,$$netlist,$$spef,$(CHECK_PART_SDC),$(CLOCK_BAD)/$$run.txt,,) \
	    > $(CLOCK_BAD)/$$run.log 2>&1 || status=$$? ; \
	  grep '^clock_report: FAIL' $(CLOCK_BAD)/$$run.log ; \
	  if [ $$status -ne 0 ] && grep -q '^clock_report: FAIL' $(CLOCK_BAD)/$$run.log ; then \
	    echo "clock-report-bad: $$run fails, as it must" ; \
	  else echo "clock-report-bad: $$run does not fail" ; failed=1 ; fi ; \
	done ; \
	rm -f $(CLOCK_BAD)/open_clock.v ; test $$failed -eq 0

# Read the top's hand-off views back as top-handoff-readback does, from the hand-off folder given
# and into the check folder; a missing hand-off fails, since this target builds none
check-handoff-readback:
	@test -s $(CHECK_TOP_HANDOFF)/SHA256SUMS || { echo "check-handoff-readback: no hand-off in $(CHECK_TOP_HANDOFF)" ; exit 1 ; }
	@$(TOP_READBACK_ENV) READBACK_DIR=$(CHECK_TOP_HANDOFF) READBACK_OUT=$(CHECK_BUILD)/readback \
	  READBACK_TOP=$(CHECK_TOP_NAME) READBACK_PART=$(CHECK_PART_NAME) READBACK_PIN="$(CHECK_PIN)" READBACK_THREADS=$(CHECK_THREADS) \
	  bash scripts/handoff_readback.sh

# The top's hand-off LEF against another release's, given as LEF_REFERENCE: lines that differ
lef-compare: $(CHECK_TOP_HANDOFF)/$(CHECK_TOP_NAME).lef
	@test -f "$(LEF_REFERENCE)" || { echo "lef-compare: no reference LEF (LEF_REFERENCE=$(LEF_REFERENCE))" ; exit 1 ; }
	@if cmp -s $(LEF_REFERENCE) $< ; then echo "lef-compare: $(CHECK_TOP_NAME).lef equals the reference" ; \
	else diff $(LEF_REFERENCE) $< | head -40 ; \
	  echo "lef-compare: $(CHECK_TOP_NAME).lef differs from the reference in $$(diff $(LEF_REFERENCE) $< | grep -c '^[<>]') lines" ; fi

# The project's checks on the two-rotator derivative's layouts, in a folder of their own: the
# routed layouts once they exist, else the placed ones, the parasitics of each level's whole
# sign-off run, and the flat timing with the top's port delays counted from the top's own mean
# clock arrival. The hand-off is read back from the derivative's top and never built here.
N2_CHECKS     := $(abspath build/checks_n2)
N2_PART       := kvc_part_n2
N2_TOP        := kvc_top_n2
N2_PART_BUILD := $(abspath build/$(N2_PART))
N2_TOP_BUILD  := $(abspath build/$(N2_TOP))
N2_CHECK_TARGETS ?= check-slvt check-outline check-bus-plan check-spares scan-shift check-shift-clocks \
  check-shift-clocks-bad check-hold-cells flat-timing clock-report check-handoff-readback
N2_CHECK_ARGS = CHECK_BUILD=$(N2_CHECKS) SCAN_BUILD=$(N2_CHECKS)/scan CHECK_PART_NAME=$(N2_PART) CHECK_TOP_NAME=$(N2_TOP) \
  CHECK_PART_DEF=$(call first_file,$(N2_PART_BUILD)/final.def $(N2_PART_BUILD)/def/3_5_place_dp.def) \
  CHECK_TOP_DEF=$(call first_file,$(N2_TOP_BUILD)/final.def $(N2_TOP_BUILD)/placed.def) \
  CHECK_PART_ABSTRACT=$(N2_TOP_BUILD)/views/$(N2_PART).lef CHECK_PART_SYNTH=$(N2_PART_BUILD)/synth/$(N2_PART).v \
  CHECK_TOP_SYNTH=$(N2_TOP_BUILD)/synth.v CHECK_TOP_HANDOFF=$(N2_TOP_BUILD)/handoff \
  CHECK_PART_SIGNOFF=$(abspath build/signoff_$(N2_PART)) CHECK_TOP_SIGNOFF=$(abspath build/signoff_$(N2_TOP)) \
  CHECK_PART_SPARES=$(N2_PART_BUILD)/spares.tsv CHECK_TOP_SPARES=$(N2_TOP_BUILD)/spares.tsv \
  FLAT_PORT_REFERENCE=top_mean CHECK_TARGETS="$(N2_CHECK_TARGETS)"
n2-checks:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) checks $(N2_CHECK_ARGS) \
	  || { echo "n2-checks: FAIL" ; exit 1 ; }
	@echo "n2-checks: PASS"

