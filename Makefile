# Dojran-LEX: lex_engine, RTL to GDS
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

export TMPDIR := /tmp
CONFIG := signoff/lex_engine.toml
ECO_CONFIG := signoff/lex_engine_eco.toml

help:
	@echo "make ci          checks run on every landing (lock, design, bench, flow to placement, early sign-off, floorplan check)"
	@echo "make bench       the testbench on the RTL, through signoff"
	@echo "make vectors     regenerate tests/cases from the reference model"
	@echo "make model       protocol model check (rumur, outside CI)"
	@echo "make place       synthesis, scan swap, floorplan, grid and placement"
	@echo "make handoff     the hand-off views from the final database (handoff-check reads them back)"
	@echo "make eco-final   release 1.1: the ECO on release 1.0's final database, to GDS"
	@echo "make r12-final   release 1.2: the ECO on release 1.1's final database, to GDS"
	@echo "make signoff     the whole flow, both ECOs and sign-off of the three releases"

# Reference model and its vectors
model-test:
	python3 -m model.selftest

vectors:
	python3 -m model.vectors tests/cases

# Protocol model check
model:
	bash model/murphi/run.sh build/model

# Function
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j 8

mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff/mutants -j 8

# Constraints and taps on the placed database
early: place
	signoff run $(CONFIG) --early $(LEX_BUILD)/place.odb --out build/signoff/early -j 8

# The whole sign-off: release 1.0 from a clean checkout to GDS, the ECOs of release 1.1 on its
# final database and of release 1.2 on release 1.1's, the hand-off views of all three, the
# command on the three configurations in every mode, and the project's own checks on the newest
# release's final netlist and database and the read-back of its views.
# Every part runs, and the target fails at the end if any part failed; the failures that
# are known stand in signoff/pending.
# SIGNOFF_FLAGS=--record makes the runs write runs/signoff.csv, for the run of record.
R12_FINAL_CHECKS = LEX_BUILD=$(r12_layout) TESTS_NETLIST=$(r12_layout)/final.v TESTS_ODB=$(r12_layout)/final.odb \
  TESTS_STITCH_LOG=$(r12_layout)/patch.log TESTS_BUILD=build/scripts-1.2
signoff: final eco-final r12-final
	@mkdir -p build/signoff; status=0; \
	$(MAKE) handoff HANDOFF_OUT=build/handoff-1.0 || status=1; \
	$(MAKE) handoff LEX_BUILD=$(eco_layout) HANDOFF_OUT=build/handoff-1.1 || status=1; \
	$(MAKE) handoff LEX_BUILD=$(r12_layout) || status=1; \
	signoff run $(CONFIG) --out build/signoff/full -j 5 $(SIGNOFF_FLAGS) > build/signoff/full.out 2>&1 & release=$$!; \
	signoff run $(ECO_CONFIG) --out build/signoff/eco -j 5 $(SIGNOFF_FLAGS) > build/signoff/eco.out 2>&1 & eco=$$!; \
	signoff run $(R12_CONFIG) --out build/signoff/release-1.2 -j 5 $(SIGNOFF_FLAGS) > build/signoff/release-1.2.out 2>&1 & r12=$$!; \
	wait $$release || status=1; cat build/signoff/full.out; \
	wait $$eco || status=1; cat build/signoff/eco.out; \
	wait $$r12 || status=1; cat build/signoff/release-1.2.out; \
	$(MAKE) scan-sim $(R12_FINAL_CHECKS) || status=1; \
	$(MAKE) xreset-sim $(R12_FINAL_CHECKS) || status=1; \
	$(MAKE) iso-sim $(R12_FINAL_CHECKS) || status=1; \
	$(MAKE) slvt-share $(R12_FINAL_CHECKS) || status=1; \
	$(MAKE) util-check TESTS_ODB=$(LEX_BUILD)/place.odb || status=1; \
	$(MAKE) util-check $(R12_FINAL_CHECKS) || status=1; \
	$(MAKE) clock-report LEX_BUILD=$(r12_layout) || status=1; \
	$(MAKE) eco-wires || status=1; \
	$(MAKE) eco-patch-wires || status=1; \
	$(MAKE) eco-wires LEX_BUILD=$(eco_layout) || status=1; \
	$(MAKE) r12-patch-wires || status=1; \
	$(MAKE) eco-wires LEX_BUILD=$(r12_layout) || status=1; \
	$(MAKE) handoff-check LEX_BUILD=$(r12_layout) || status=1; \
	$(MAKE) eco-erratum || status=1; \
	$(MAKE) r12-erratum || status=1; \
	$(MAKE) eco-misses || status=1; \
	exit $$status

# Landing checks
ci:
	python3 -m model.selftest
	python3 -m docutils --halt=warning doc/plan.rst /dev/null
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci -j 8
	$(MAKE) eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/ci-eco -j 8
	$(MAKE) place flow-check
	$(MAKE) early
	$(MAKE) scan-sim xreset-sim iso-sim slvt-share

-include flow/flow.mk
include flow/handoff.mk
include tests/tests.mk
include eco/eco.mk
include eco/1.2/eco.mk
-include eco/1.2/bench.mk

.PHONY: help model-test vectors model bench mutants early ci signoff
