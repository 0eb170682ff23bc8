# Dojran-LEX: lex_engine, RTL to GDS
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

export TMPDIR := /tmp
CONFIG := signoff/lex_engine.toml
ECO_CONFIG := signoff/lex_engine_eco.toml
SIGNOFF_JOBS ?= 8

help:
	@echo "make ci          checks run on every landing (lock, design, bench, flow to placement, early sign-off, floorplan check)"
	@echo "make bench       the testbench on the RTL, through signoff"
	@echo "make vectors     regenerate tests/cases from the reference model"
	@echo "make model       protocol model check (rumur, outside CI)"
	@echo "make place       synthesis, scan swap, floorplan, grid and placement"
	@echo "make handoff     the hand-off views from the final database (handoff-check reads them back)"
	@echo "make eco-final   release 1.1: the ECO on release 1.0's final database, to GDS"
	@echo "make signoff     the whole flow, the ECO and sign-off of both releases"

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
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_JOBS)

mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff/mutants -j $(SIGNOFF_JOBS)

# Constraints and taps on the placed database
early: place
	signoff run $(CONFIG) --early $(LEX_BUILD)/place.odb --out build/signoff/early -j $(SIGNOFF_JOBS)

# The whole sign-off: release 1.0 from a clean checkout to GDS, the ECO of release 1.1 on its
# final database, the hand-off views of both, the command on both configurations in every
# mode, and the project's own checks on the newest release's final netlist and database and
# the read-back of its views.
# Every part runs, and the target fails at the end if any part failed; the failures that
# are known stand in signoff/pending.
# SIGNOFF_FLAGS=--record makes the runs write runs/signoff.csv, for the run of record.
ECO_FINAL_CHECKS = LEX_BUILD=$(eco_layout) TESTS_NETLIST=$(eco_layout)/final.v TESTS_ODB=$(eco_layout)/final.odb \
  TESTS_STITCH_LOG=$(eco_layout)/patch.log TESTS_BUILD=build/scripts-eco
signoff: final eco-final
	@mkdir -p build/signoff; status=0; \
	$(MAKE) handoff HANDOFF_OUT=build/handoff-1.0 || status=1; \
	$(MAKE) handoff LEX_BUILD=$(eco_layout) || status=1; \
	signoff run $(CONFIG) --out build/signoff/full -j 6 $(SIGNOFF_FLAGS) > build/signoff/full.out 2>&1 & release=$$!; \
	signoff run $(ECO_CONFIG) --out build/signoff/eco -j 6 $(SIGNOFF_FLAGS) > build/signoff/eco.out 2>&1 & eco=$$!; \
	wait $$release || status=1; cat build/signoff/full.out; \
	wait $$eco || status=1; cat build/signoff/eco.out; \
	$(MAKE) scan-sim $(ECO_FINAL_CHECKS) || status=1; \
	$(MAKE) xreset-sim $(ECO_FINAL_CHECKS) || status=1; \
	$(MAKE) iso-sim $(ECO_FINAL_CHECKS) || status=1; \
	$(MAKE) slvt-share $(ECO_FINAL_CHECKS) || status=1; \
	$(MAKE) util-check TESTS_ODB=$(LEX_BUILD)/place.odb || status=1; \
	$(MAKE) util-check $(ECO_FINAL_CHECKS) || status=1; \
	$(MAKE) clock-report LEX_BUILD=$(eco_layout) || status=1; \
	$(MAKE) eco-wires || status=1; \
	$(MAKE) eco-patch-wires || status=1; \
	$(MAKE) eco-wires LEX_BUILD=$(eco_layout) || status=1; \
	$(MAKE) handoff-check LEX_BUILD=$(eco_layout) || status=1; \
	$(MAKE) eco-erratum || status=1; \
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

.PHONY: help model-test vectors model bench mutants early ci signoff
