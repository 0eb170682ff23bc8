# Dojran-LEX: lex_engine, RTL to GDS
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

export TMPDIR := /tmp
CONFIG := signoff/lex_engine.toml

help:
	@echo "make ci          checks run on every landing (lock, design, bench, flow to placement, early sign-off, floorplan check)"
	@echo "make bench       the testbench on the RTL, through signoff"
	@echo "make vectors     regenerate tests/cases from the reference model"
	@echo "make model       protocol model check (rumur, outside CI)"
	@echo "make place       synthesis, scan swap, floorplan, grid and placement"
	@echo "make handoff     the hand-off views from the final database (handoff-check reads them back)"
	@echo "make signoff     the whole flow and sign-off"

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

# The whole sign-off: the flow to GDS from a clean checkout, the hand-off views, the command
# on the final database in every mode, and the project's own checks on the final netlist and
# database and the read-back of the views.
# Every part runs, and the target fails at the end if any part failed; the failures that
# are known stand in signoff/pending.
# SIGNOFF_FLAGS=--record makes the run write runs/signoff.csv, for the run of record.
FINAL_CHECKS = TESTS_NETLIST=$(LEX_BUILD)/final.v TESTS_ODB=$(LEX_BUILD)/final.odb
signoff: final handoff
	@status=0; \
	signoff run $(CONFIG) --out build/signoff/full -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) scan-sim $(FINAL_CHECKS) || status=1; \
	$(MAKE) xreset-sim $(FINAL_CHECKS) || status=1; \
	$(MAKE) iso-sim $(FINAL_CHECKS) || status=1; \
	$(MAKE) slvt-share $(FINAL_CHECKS) || status=1; \
	$(MAKE) util-check TESTS_ODB=$(LEX_BUILD)/place.odb || status=1; \
	$(MAKE) util-check $(FINAL_CHECKS) || status=1; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) eco-wires || status=1; \
	$(MAKE) handoff-check || status=1; \
	exit $$status

# Landing checks
ci:
	python3 -m model.selftest
	python3 -m docutils --halt=warning doc/plan.rst /dev/null
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci -j 8
	$(MAKE) place flow-check
	$(MAKE) early
	$(MAKE) scan-sim xreset-sim iso-sim slvt-share

-include flow/flow.mk
include flow/handoff.mk
include tests/tests.mk

.PHONY: help model-test vectors model bench mutants early ci signoff
