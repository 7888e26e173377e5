# Project checks of both levels: flat timing, SLVT share, outline and bus plan

CHECK_BUILD    ?= $(abspath build/checks)
CHECK_CPUS     ?= 0-1
CHECK_THREADS  ?= 2
CHECK_PIN      := taskset -c $(CHECK_CPUS)
CHECK_PLATFORM := $(FLOW_HOME)/platforms/asap7
CHECK_LIBS_DIR := $(CHECK_PLATFORM)/lib/NLDM
CHECK_OPENROAD  = $(CHECK_PIN) openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit

# Layouts: the routed ones once they exist, else the placed ones. Give other files on the command
# line, for example CHECK_PART_DEF=build/kvc_part/def/5_route.def.
first_file      = $(firstword $(wildcard $(1)) $(lastword $(1)))
CHECK_PART_DEF ?= $(call first_file,$(abspath build/kvc_part/final.def build/kvc_part/def/3_5_place_dp.def))
CHECK_TOP_DEF  ?= $(call first_file,$(abspath build/kvc_top/final.def build/kvc_top/placed.def))
CHECK_PART_ABSTRACT ?= $(abspath build/kvc_top/views/kvc_part.lef)
CHECK_PART_SYNTH    ?= $(abspath build/kvc_part/synth/kvc_part.v)
CHECK_TOP_SYNTH     ?= $(abspath build/kvc_top/synth.v)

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

CHECK_NETLISTS := $(CHECK_BUILD)/netlist/kvc_part.v $(CHECK_BUILD)/netlist/kvc_top.v
CHECK_LAYOUT_ENV = TECH_LEF=$(CHECK_TECH_LEF) CELL_LEFS="$(CHECK_CELL_LEFS)" PART_ABSTRACT=$(CHECK_PART_ABSTRACT) \
  PART_DEF=$(CHECK_PART_DEF) TOP_DEF=$(CHECK_TOP_DEF)

.PHONY: checks check-netlists check-slvt check-outline check-bus-plan flat-timing flat-timing-estimate \
  repair-buffers repair-buffers-unknown check-hold-cells check-spares spares-bad \
  spares-used-bad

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
	$(call check_views,kvc_part,$(CHECK_PART_DEF),,)
	$(call check_views,kvc_top,$(CHECK_TOP_DEF),$(CHECK_PART_ABSTRACT),)

# SLVT share over both levels
check-slvt: check-netlists
	python3 scripts/check_slvt.py --part $(CHECK_BUILD)/netlist/kvc_part.v --top $(CHECK_BUILD)/netlist/kvc_top.v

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
	python3 scripts/repair_buffers.py --level kvc_part --def $(CHECK_PART_DEF) --synth $(CHECK_PART_SYNTH) \
	  --lef $(CHECK_CELL_LEFS) --out $(CHECK_BUILD)/repair_buffers_kvc_part.txt
	python3 scripts/repair_buffers.py --level kvc_top --def $(CHECK_TOP_DEF) --synth $(CHECK_TOP_SYNTH) \
	  --lef $(CHECK_CELL_LEFS) $(CHECK_PART_ABSTRACT) --out $(CHECK_BUILD)/repair_buffers_kvc_top.txt

# Hold repair cells of the block, four partitions and the top, at most the target of release 1.2:
# twice release 1.1's 1,848
CHECK_HOLD_CELLS ?= 3700
check-hold-cells: repair-buffers
	python3 scripts/check_hold_cells.py --part $(CHECK_BUILD)/repair_buffers_kvc_part.txt \
	  --top $(CHECK_BUILD)/repair_buffers_kvc_top.txt --limit $(CHECK_HOLD_CELLS)

# The same on a copy of the top's layout with one hold buffer renamed to a name that no step of the
# flow gives: this run must fail
repair-buffers-unknown:
	@mkdir -p $(CHECK_BUILD)
	@awk '!done && /^ *- hold[0-9]+ / { sub(/- hold[0-9]+ /, "- spare_buffer ") ; done = 1 } { print }' \
	  $(CHECK_TOP_DEF) > $(CHECK_BUILD)/repair_buffers_unknown.def
	@grep -q -- '- spare_buffer ' $(CHECK_BUILD)/repair_buffers_unknown.def
	@status=0 ; python3 scripts/repair_buffers.py --level kvc_top --def $(CHECK_BUILD)/repair_buffers_unknown.def \
	  --synth $(CHECK_TOP_SYNTH) --lef $(CHECK_CELL_LEFS) $(CHECK_PART_ABSTRACT) || status=$$? ; \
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
	python3 scripts/check_spares.py --level kvc_part --def $(CHECK_PART_DEF) --plan $(CHECK_PART_SPARES) \
	  --lef $(CHECK_CELL_LEFS) || failed=1 ; \
	python3 scripts/check_spares.py --level kvc_top --def $(CHECK_TOP_DEF) --plan $(CHECK_TOP_SPARES) \
	  --lef $(CHECK_CELL_LEFS) $(CHECK_PART_ABSTRACT) $(if $(CHECK_TOP_USED),--used $(CHECK_TOP_USED)) || failed=1 ; \
	test $$failed -eq 0

# Run the partition's check on one copy of its layout, which must fail at the given check
SPARES_BAD := $(CHECK_BUILD)/spares_bad
define spares_bad_run
	@status=0 ; python3 scripts/check_spares.py --level kvc_part --def $(SPARES_BAD)/$(1).def \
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
	@python3 scripts/check_spares.py --level kvc_part --def $(CHECK_PART_DEF) --plan $(CHECK_PART_SPARES) \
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
spares_used_check = python3 scripts/check_spares.py --level kvc_top --def $(CHECK_ECO_DEF) --plan $(CHECK_TOP_SPARES) \
  --lef $(CHECK_CELL_LEFS) $(CHECK_PART_ABSTRACT) --used $(1) > $(SPARES_USED_BAD)/$(2).log 2>&1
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
	    sdc=$(abspath constraints/kvc_top.sdc) ; test $$mode = func || sdc=$(abspath constraints/kvc_top_$$mode.sdc) ; \
	    log=$(CHECK_BUILD)/flat/$(5)$${corner}_$$mode.log ; \
	    echo "flat-timing: corner $$corner, mode $$mode, log $${log#$(CURDIR)/}" ; \
	    FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_LIBS="$$libs" FLAT_SDC=$$sdc FLAT_THREADS=$(CHECK_THREADS) \
	    TOP_NETLIST=$(CHECK_BUILD)/netlist/kvc_top.v PART_NETLIST=$(CHECK_BUILD)/netlist/kvc_part.v \
	    TOP_SPEF=$$top_spef PART_SPEF=$$part_spef FLAT_PART_SDC=$(abspath constraints/kvc_part.sdc) \
	    FLAT_MIN_SETUP=$(FLAT_MIN_SETUP) $(6) \
	      $(CHECK_PIN) sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl > $$log 2>&1 ; \
	    status=$$? ; \
	    grep -E '^flat_timing: (setup|hold|PLACEMENT|[0-9]+ (drivers|loaded|of|unconstrained)|PASS|FAIL|no |.* not )' $$log ; \
	    if [ $$status -ne 0 ] || ! grep -q '^flat_timing: PASS' $$log ; then failed=1 ; fi ; \
	  done ; \
	done ; \
	test $$failed -eq 0
endef

# Least setup slack of the flat timing, in ps, in every corner and mode, at the 909 ps period of
# the 1.1 GHz grade
FLAT_MIN_SETUP ?= 0

flat-timing: check-netlists
	@mkdir -p $(CHECK_BUILD)/flat
	$(call flat_runs,$(CHECK_TOP_SPEF_SLOW),$(CHECK_PART_SPEF_SLOW),$(CHECK_TOP_SPEF_FAST),$(CHECK_PART_SPEF_FAST),,)

# Placement estimate: wires from the placed layouts and ideal clocks. For development only; its
# results are labelled as estimates and stand for no sign-off figure.
flat-timing-estimate:
	$(call check_views,kvc_part,$(CHECK_PART_DEF),,VIEW_ESTIMATE_SPEF=$(CHECK_BUILD)/estimate/kvc_part.spef)
	$(call check_views,kvc_top,$(CHECK_TOP_DEF),$(CHECK_PART_ABSTRACT),VIEW_ESTIMATE_SPEF=$(CHECK_BUILD)/estimate/kvc_top.spef)
	@mkdir -p $(CHECK_BUILD)/flat
	$(call flat_runs,$(CHECK_BUILD)/estimate/kvc_top.spef,$(CHECK_BUILD)/estimate/kvc_part.spef,$(CHECK_BUILD)/estimate/kvc_top.spef,$(CHECK_BUILD)/estimate/kvc_part.spef,estimate_,FLAT_ESTIMATE=1 FLAT_MIN_SETUP=0)

# Every project check of both levels, the scan shift, the clock report and the hand-off read-back
# included; each runs even when an earlier one fails
CHECK_TARGETS ?= check-slvt check-outline check-bus-plan check-spares scan-shift check-hold-cells flat-timing \
  clock-report top-handoff-readback
checks:
	@failed="" ; \
	for target in $(CHECK_TARGETS) ; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target" ; \
	done ; \
	if [ -n "$$failed" ] ; then echo "checks: FAIL:$$failed" ; exit 1 ; fi ; \
	echo "checks: PASS"

# Clock arrivals and skew of each level at both corners with propagated clocks, one session each.
# The top reads each partition as a block through its timing view of that corner.
CHECK_PART_LIB_SLOW ?= $(dir $(CHECK_PART_ABSTRACT))kvc_part_slow.lib
CHECK_PART_LIB_FAST ?= $(dir $(CHECK_PART_ABSTRACT))kvc_part_fast.lib
CHECK_CLOCK := $(CHECK_BUILD)/clock

# Run one level at one corner: level, corner, netlist, parasitics, constraints, table, block view
define clock_run
CLOCK_LEVEL=$(1) CLOCK_CORNER=$(2) CLOCK_NETLIST=$(3) CLOCK_SPEF=$(4) CLOCK_SDC=$(5) CLOCK_TABLE=$(6) \
  CLOCK_BLOCK_LIB=$(7) CLOCK_THREADS=$(CHECK_THREADS) \
  CLOCK_LIBS="$$(if [ $(2) = fast ] ; then echo "$(CHECK_FAST_LIBS)" ; else echo "$(CHECK_SLOW_LIBS)" ; fi)" \
  $(CHECK_PIN) sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/clock_report.tcl
endef

.PHONY: clock-report clock-report-bad
clock-report: check-netlists
	@mkdir -p $(CHECK_CLOCK)
	@failed="" ; \
	for level in kvc_part kvc_top ; do \
	  rm -f $(CHECK_BUILD)/clock_$$level.txt ; \
	  for corner in slow fast ; do \
	    case $$level.$$corner in \
	      kvc_part.slow) spef=$(CHECK_PART_SPEF_SLOW) ; block="" ;; \
	      kvc_part.fast) spef=$(CHECK_PART_SPEF_FAST) ; block="" ;; \
	      kvc_top.slow) spef=$(CHECK_TOP_SPEF_SLOW) ; block=$(CHECK_PART_LIB_SLOW) ;; \
	      kvc_top.fast) spef=$(CHECK_TOP_SPEF_FAST) ; block=$(CHECK_PART_LIB_FAST) ;; \
	    esac ; \
	    table=$(CHECK_CLOCK)/$${level}_$$corner.txt ; log=$(CHECK_CLOCK)/$${level}_$$corner.log ; \
	    rm -f $$table ; \
	    echo "clock-report: $$level, corner $$corner, log $${log#$(CURDIR)/}" ; \
	    $(call clock_run,$$level,$$corner,$(CHECK_BUILD)/netlist/$$level.v,$$spef,$(abspath constraints)/$$level.sdc,$$table,$$block) \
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
	@$(call clock_run,kvc_part,slow,$(CHECK_BUILD)/netlist/kvc_part.v,$(CHECK_PART_SPEF_SLOW),$(abspath constraints/kvc_part.sdc),$(CLOCK_BAD)/layout.txt,) \
	  > $(CLOCK_BAD)/layout.log 2>&1 || { tail -3 $(CLOCK_BAD)/layout.log ; echo "clock-report-bad: the netlist itself fails" ; exit 1 ; }

# Move every connection of the clock port onto a new net that nothing drives
	@awk '!declared && /^ *wire / { print " wire clk_open;" ; declared = 1 } \
	  /^ *(input|output|wire) / { print ; next } { gsub(/\(clk\)/, "(clk_open)") ; print }' \
	  $(CHECK_BUILD)/netlist/kvc_part.v > $(CLOCK_BAD)/open_clock.v
	@grep -q '(clk_open)' $(CLOCK_BAD)/open_clock.v && ! grep -q '(clk)' $(CLOCK_BAD)/open_clock.v
	@failed=0 ; \
	for run in open_clock missing_spef ; do \
	  netlist=$(CHECK_BUILD)/netlist/kvc_part.v ; spef=$(CHECK_PART_SPEF_SLOW) ; \
	  if [ $$run = open_clock ] ; then netlist=$(CLOCK_BAD)/open_clock.v ; else spef=$(CLOCK_BAD)/missing.spef ; fi ; \
	  status=0 ; \
	  $(call clock_run,kvc_part,slow,$$netlist,$$spef,$(abspath constraints/kvc_part.sdc),$(CLOCK_BAD)/$$run.txt,) \
	    > $(CLOCK_BAD)/$$run.log 2>&1 || status=$$? ; \
	  grep '^clock_report: FAIL' $(CLOCK_BAD)/$$run.log ; \
	  if [ $$status -ne 0 ] && grep -q '^clock_report: FAIL' $(CLOCK_BAD)/$$run.log ; then \
	    echo "clock-report-bad: $$run fails, as it must" ; \
	  else echo "clock-report-bad: $$run does not fail" ; failed=1 ; fi ; \
	done ; \
	rm -f $(CLOCK_BAD)/open_clock.v ; test $$failed -eq 0

# The top's hand-off LEF against another release's, given as LEF_REFERENCE: lines that differ
lef-compare: $(abspath build/kvc_top/handoff/kvc_top.lef)
	@test -f "$(LEF_REFERENCE)" || { echo "lef-compare: no reference LEF (LEF_REFERENCE=$(LEF_REFERENCE))" ; exit 1 ; }
	@if cmp -s $(LEF_REFERENCE) $< ; then echo "lef-compare: kvc_top.lef equals the reference" ; \
	else diff $(LEF_REFERENCE) $< | head -40 ; \
	  echo "lef-compare: kvc_top.lef differs from the reference in $$(diff $(LEF_REFERENCE) $< | grep -c '^[<>]') lines" ; fi

