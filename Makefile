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
	@echo "make signoff     both levels to GDS, each whole sign-off, then the project's checks"
	@echo "make release     make signoff, then each sign-off with the release bars"
	@echo "make pictures    copy the layout pictures of both levels from build/pictures into runs/"

# Test inputs written by the reference model and the unit-test generators
cases:
	python3 model/gen_cases.py
	python3 tests/unit/gen_rotator_vectors.py
	python3 tests/unit/gen_part_cases.py
	python3 tests/unit/gen_phase_cases.py

# Protocol models of the ring controller, outside CI
model: model-protocol model-protocol-selftest

# Sign-off's function checks at both levels, each in a folder of its own
ci-function:
	@status=0 ; \
	for level in kvc_top kvc_part ; do \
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

# Both levels from a clean checkout to GDS, each level's whole sign-off in turn, then the project's
# own checks. The partition is signed off first, since the top's check of its levels reads that run.
signoff:
	$(MAKE) --no-print-directory part-views part-routed-picture
	$(MAKE) --no-print-directory part-signoff
	$(MAKE) --no-print-directory top-all
	$(MAKE) --no-print-directory top-signoff
	$(MAKE) --no-print-directory checks

# The release build: everything that make signoff does, then each sign-off with the release bars,
# under which nothing may stand open. The partition's release run comes first,
# since the top's check of its levels reads a passing run of the partition.
release: signoff
	flock build/signoff.lock signoff run signoff/kvc_part.toml --release --out build/release_kvc_part
	flock build/signoff.lock signoff run signoff/kvc_top.toml --release --out build/release_kvc_top
