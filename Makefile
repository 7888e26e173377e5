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
include scripts/checks.mk
include tools/checks.mk
include model/protocol/model.mk

.PHONY: help cases model ci ci-function ci-early signoff release

help:
	@echo "make ci          what continuous integration runs"
	@echo "make cases       regenerate tests/cases from the reference model"
	@echo "make model       model-check the ring controller's protocol"
	@echo "make unit        unit tests; make bench-4state, make xcheck"
	@echo "make part-ci     partition through placement, equivalence (part-equiv) and floorplan check"
	@echo "make top-place   top level through placement"
	@echo "make checks      the project's own checks of both levels (flat timing, SLVT, outline, bus plan, spares, scan, clocks, hand-off)"
	@echo "make base        release 1.4's layouts of both levels, rebuilt from its commit into build/base"
	@echo "make eco-all     the metal-only ECO of release 1.5 on the base's routed top, GDS and hand-off views"
	@echo "make eco-checks  the project's checks of the ECO'd top with the base partition"
	@echo "make signoff     base, its sign-off and figures, the ECO, its sign-off, then the project's checks"
	@echo "make release     make signoff, then each sign-off with the release bars"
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

# Sign-off's function checks at both levels, each in a folder of its own
ci-function:
	@status=0 ; \
	for level in kvc_top_eco kvc_part ; do \
	  echo "ci: sign-off function checks of $$level" ; \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants \
	    --out $(CI_OUT)/function_$$level || status=1 ; \
	done ; \
	exit $$status

# Constraints and taps of both levels before routing
ci-early: part-place top-synth
	@echo "ci: early sign-off of kvc_part on the placed layout"
	signoff run signoff/kvc_part.toml --early $(PART_BUILD)/def/3_5_place_dp.def --out $(CI_OUT)/early_kvc_part
	@echo "ci: early sign-off of kvc_top on its synthesized netlist"
	signoff run signoff/kvc_top.toml --early $(TOP_BUILD)/synth.v --out $(CI_OUT)/early_kvc_top

ci: ci-function part-ci ci-early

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

# The release build: everything that make signoff does, then each sign-off with the release bars,
# under which nothing may stand open. The partition's release run comes first,
# since the top's check of its levels reads a passing run of the partition.
release: signoff
	flock build/signoff.lock signoff run signoff/kvc_part.toml -D part=build/base/build/kvc_part --release \
	  --out build/release_kvc_part
	flock build/signoff.lock signoff run signoff/kvc_top_eco.toml --release --out build/release_kvc_top_eco
