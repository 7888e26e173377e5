# Diphda-KVC build

SHELL := /bin/bash
.DEFAULT_GOAL := help
CI_OUT := build/ci

include tools/versions.mk
include tools/sim.mk
include tools/flow.mk
include tools/top.mk
include tools/base.mk
include tools/eco.mk
include tools/rtl_equiv.mk
include scripts/checks.mk
include tools/checks.mk
include model/protocol/model.mk

.PHONY: help cases model ci ci-function ci-early signoff release release-r15 n2-build n2-signoff n2-release

help:
	@echo "make ci          what continuous integration runs"
	@echo "make cases       regenerate tests/cases from the reference model"
	@echo "make model       model-check the ring controller's protocol"
	@echo "make unit        unit tests; make bench-4state, make xcheck"
	@echo "make part-ci     partition through placement, equivalence (part-equiv) and floorplan check"
	@echo "make top-place   top level through placement"
	@echo "make checks      the project's own checks of both levels (flat timing, SLVT, outline, bus plan, spares, scan, shift-mode clocks, clocks, hand-off)"
	@echo "make base        release 1.4's layouts of both levels, rebuilt from its commit into build/base"
	@echo "make eco-all     the metal-only ECO of release 1.5 on the base's routed top, GDS and hand-off views"
	@echo "make eco-checks  the project's checks of the ECO'd top with the base partition"
	@echo "make signoff     base, its sign-off and figures, the ECO, its sign-off, then the project's checks"
	@echo "make n2-build    the two-rotator derivative (kvc_part_n2, kvc_top_n2) to GDS and hand-off views"
	@echo "make n2-signoff  n2-build, each level's sign-off and the project's checks of the derivative"
	@echo "make release     release 1.5 (make signoff) and the derivative (make n2-signoff), then every"
	@echo "                 sign-off with the release bars"
	@echo "make pictures    copy the layout pictures of both levels from build/pictures into runs/"

# Test inputs written by the reference model and the unit-test generators, for both grades
cases:
	python3 model/gen_cases.py
	python3 tests/unit/gen_rotator_vectors.py
	python3 tests/unit/gen_part_cases.py
	python3 tests/unit/gen_phase_cases.py
	python3 model/gen_cases.py --rotators 2
	python3 tests/unit/gen_part_cases.py --rotators 2
	python3 tests/unit/gen_phase_cases.py --rotators 2

# Protocol models of the ring controller, outside CI
model: model-protocol model-protocol-selftest

# Sign-off's function checks at both levels of both grades, each in a folder of its own
ci-function:
	@status=0 ; \
	for level in kvc_top_eco kvc_part kvc_top_n2 kvc_part_n2 ; do \
	  echo "ci: sign-off function checks of $$level" ; \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants \
	    --out $(CI_OUT)/function_$$level || status=1 ; \
	done ; \
	exit $$status

# Constraints and taps of both levels before routing, of the grade that GRADE names
# (make n2-ci-early for the derivative)
ci-early: part-place top-synth
	@echo "ci: early sign-off of $(PART) on the placed layout"
	signoff run signoff/$(PART).toml --early $(PART_BUILD)/def/3_5_place_dp.def --out $(CI_OUT)/early_$(PART)
	@echo "ci: early sign-off of $(TOP) on its synthesized netlist"
	signoff run signoff/$(TOP).toml --early $(TOP_BUILD)/synth.v --out $(CI_OUT)/early_$(TOP)

ci: ci-function rtl-equiv part-ci ci-early n2-part-ci n2-ci-early

# Release 1.5 from a clean checkout: release 1.4's layouts rebuilt from its commit (the base), the
# base partition's whole sign-off and the base top's layout figures, the metal-only ECO of the top,
# its whole sign-off, then the project's checks of the ECO'd top with the base partition.
signoff:
	$(MAKE) --no-print-directory base
	$(MAKE) --no-print-directory base-part-signoff
	$(MAKE) --no-print-directory base-figures
	$(MAKE) --no-print-directory eco-all
	$(MAKE) --no-print-directory eco-signoff
	$(MAKE) --no-print-directory eco-checks

# Release 1.5's release runs: everything that make signoff does, then each sign-off with the
# release bars, under which nothing may stand open. The partition's release run comes first,
# since the top's check of its levels reads a passing run of the partition.
release-r15: signoff
	flock build/signoff.lock signoff run signoff/kvc_part.toml -D part=build/base/build/kvc_part --release \
	  --out build/release_kvc_part
	flock build/signoff.lock signoff run signoff/kvc_top_eco.toml --release --out build/release_kvc_top_eco

# Release 1.6's two-rotator derivative from a clean checkout: both levels to GDS with the
# partition's views and picture and the top's hand-off views and pictures, each level's whole
# sign-off, the project's checks of the derivative, then both sign-offs with the release bars
n2-build:
	$(MAKE) --no-print-directory n2-part-views n2-part-routed-picture
	$(MAKE) --no-print-directory n2-top-all n2-top-picture

n2-signoff: n2-build
	$(MAKE) --no-print-directory n2-part-signoff
	$(MAKE) --no-print-directory n2-top-signoff
	$(MAKE) --no-print-directory n2-checks

n2-release: n2-signoff
	flock build/signoff.lock signoff run signoff/kvc_part_n2.toml --release --out build/release_kvc_part_n2
	flock build/signoff.lock signoff run signoff/kvc_top_n2.toml --release --out build/release_kvc_top_n2

# The release build: release 1.5 and the derivative side by side, in two makes of their own so
# that each runs its steps in order. Their builds overlap, and each whole sign-off waits for the
# lock, so only one runs at a time. Both go to the end, and the build fails if either does.
release:
	@$(MAKE) --no-print-directory release-r15 & first=$$! ; \
	$(MAKE) --no-print-directory n2-release ; second=$$? ; \
	wait $$first ; first=$$? ; \
	echo "release: release 1.5 exit $$first, derivative exit $$second" ; \
	test $$first -eq 0 && test $$second -eq 0
