# Dojran-LEX: lex_engine, RTL to GDS
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

export TMPDIR := /tmp
CONFIG := signoff/lex_engine.toml
ECO_CONFIG := signoff/lex_engine_eco.toml
SIGNOFF_JOBS ?= 8

help:
	@echo "make ci          checks run on every landing, in three parts side by side: function, patched benches, flow to placement and its checks"
	@echo "make bench       the testbench on the RTL, through signoff"
	@echo "make vectors     regenerate tests/cases from the reference model"
	@echo "make model       protocol model check (rumur, outside CI)"
	@echo "make place       synthesis, scan swap, floorplan, grid and placement"
	@echo "make handoff     the hand-off views from the final database (handoff-check reads them back)"
	@echo "make eco-final   release 1.1: the ECO on release 1.0's final database, to GDS"
	@echo "make r12-final   release 1.2: the ECO on release 1.1's final database, to GDS"
	@echo "make signoff     the whole flow, both ECOs and sign-off of the three releases"
	@echo "make signoff-rtl-alone  the rtl check of the ECO releases, each in a run of its own"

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

# The whole sign-off: release 1.0 from a clean checkout to GDS, the ECOs of release 1.1 on its
# final database and of release 1.2 on release 1.1's, the hand-off views of all three, the
# command on the three configurations in every mode, the project's own checks on the newest
# release's final netlist and database, and the read-back of the views of all three.
# Every part runs, and the target fails at the end if any part failed; the failures that
# are known stand in signoff/pending.
# SIGNOFF_FLAGS=--record makes the runs write runs/signoff.csv, for the run of record.
# The three configurations are signed off one after another, at 8 cores each, since side by
# side they can need more memory than the machine's 47 GiB (one run at 8 cores beside the own
# checks peaked at 31.6 GB). The own checks run beside them on the newest release's builds,
# one at a time, their log printed once the three runs have ended. Then the rtl check of the
# ECO releases runs in runs of its own (the stand-in of signoff/pending).
# Beside gatesim the rtl check of an ECO release takes a slow path that may outlast its
# time-out, in any order of the runs (record of run 31); alone it passes.
R12_FINAL_CHECKS = LEX_BUILD=$(r12_layout) TESTS_NETLIST=$(r12_layout)/final.v TESTS_ODB=$(r12_layout)/final.odb \
  TESTS_STITCH_LOG=$(r12_layout)/patch.log TESTS_BUILD=build/scripts-1.2
signoff_runs = $(CONFIG):full $(ECO_CONFIG):eco $(R12_CONFIG):release-1.2
signoff: final eco-final r12-final
	@mkdir -p build/signoff; status=0; \
	$(MAKE) handoff HANDOFF_OUT=build/handoff-1.0 || status=1; \
	$(MAKE) handoff LEX_BUILD=$(eco_layout) HANDOFF_OUT=build/handoff-1.1 || status=1; \
	$(MAKE) handoff LEX_BUILD=$(r12_layout) || status=1; \
	( checks=0; \
	  $(MAKE) scan-sim $(R12_FINAL_CHECKS) || checks=1; \
	  $(MAKE) xreset-sim $(R12_FINAL_CHECKS) || checks=1; \
	  $(MAKE) iso-sim $(R12_FINAL_CHECKS) || checks=1; \
	  $(MAKE) slvt-share $(R12_FINAL_CHECKS) || checks=1; \
	  $(MAKE) util-check TESTS_ODB=$(LEX_BUILD)/place.odb || checks=1; \
	  $(MAKE) util-check $(R12_FINAL_CHECKS) || checks=1; \
	  $(MAKE) clock-report LEX_BUILD=$(r12_layout) || checks=1; \
	  $(MAKE) eco-wires || checks=1; \
	  $(MAKE) eco-patch-wires || checks=1; \
	  $(MAKE) eco-wires LEX_BUILD=$(eco_layout) || checks=1; \
	  $(MAKE) r12-patch-wires || checks=1; \
	  $(MAKE) eco-wires LEX_BUILD=$(r12_layout) || checks=1; \
	  $(MAKE) eco-full-check LEX_CHECK_ODB=$(r12_layout)/final.odb LEX_CHECK_REPORT=$(R12_BUILD)/full_check/final.rpt || checks=1; \
	  $(MAKE) handoff-check LEX_BUILD=$(r12_layout) || checks=1; \
	  $(MAKE) handoff-check LEX_BUILD=$(eco_layout) HANDOFF_OUT=build/handoff-1.1 || checks=1; \
	  $(MAKE) handoff-check HANDOFF_OUT=build/handoff-1.0 || checks=1; \
	  $(MAKE) eco-erratum || checks=1; \
	  $(MAKE) r12-erratum || checks=1; \
	  $(MAKE) eco-misses || checks=1; \
	  exit $$checks ) > build/signoff/own-checks.out 2>&1 & checks=$$!; \
	for entry in $(signoff_runs); do \
	  config=$${entry%%:*}; out=build/signoff/$${entry#*:}; \
	  signoff run $$config --out $$out -j 8 $(SIGNOFF_FLAGS) > $$out.out 2>&1 || status=1; \
	  cat $$out.out; \
	done; \
	wait $$checks || status=1; cat build/signoff/own-checks.out; \
	$(MAKE) signoff-rtl-alone || status=1; \
	exit $$status

# Stand-in for the rtl check of the ECO releases (signoff/pending): the command's own rtl check,
# each configuration in a run of its own with no other check beside it, on the builds that
# make signoff has just judged. It passes only if the run prints the check's PASS line.
signoff_rtl_alone := lex_engine_eco:eco-rtl lex_engine_1.2:release-1.2-rtl
signoff-rtl-alone:
	@mkdir -p build/signoff; status=0; pids=; \
	for entry in $(signoff_rtl_alone); do \
	  config=$${entry%%:*}; out=build/signoff/$${entry#*:}; \
	  signoff run signoff/$$config.toml --only rtl --out $$out -j 1 > $$out.out 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid; done; \
	for entry in $(signoff_rtl_alone); do \
	  out=build/signoff/$${entry#*:}.out; cat $$out; \
	  if grep -q '^PASS  rtl ' $$out; then echo "rtl alone: $${entry%%:*} passes"; \
	  else echo "rtl alone: $${entry%%:*} FAILS (no PASS line in $$out)"; status=1; fi; \
	done; \
	exit $$status

# Landing checks
# Three parts run side by side, each a make of its own with its log in build/ci, and the
# logs are printed in this order once all have ended. The target fails if any part failed.
ci_parts := ci-function ci-patched ci-flow

# Patched copies whose bench CI runs, one entry each: the configuration, then the target that
# makes its copy. The benches run one after another in ci-patched.
ci_patched := lex_engine_eco:eco-src lex_engine_1.2:r12-src

# Threads. The flow's synthesis maps with one ABC process, and its floorplan and placement set
# 8 threads themselves. Its checks after placement take 9 (4 for the early run, 1 for the
# floorplan check and for each own check). With the other two parts that is 15, the machine's
# cores, however the parts overlap in time.
ci_jobs_function := 3
ci_jobs_patched := 3
ci_jobs_early := 4

ci:
	@mkdir -p build/ci; rm -f build/ci/*.log; \
	parts=($(ci_parts)); pids=(); declare -A part_of status seconds; start=$$(date +%s); \
	trap 'kill -TERM -- $${pids[*]/#/-} 2>/dev/null; exit 130' INT TERM; \
	for part in $${parts[@]}; do \
	  setsid --wait $(MAKE) --no-print-directory $$part > build/ci/$$part.log 2>&1 & \
	  pids+=($$!); part_of[$$!]=$$part; \
	done; \
	for pid in $${pids[@]}; do \
	  result=0; wait -n -p ended || result=$$?; \
	  status[$${part_of[$$ended]}]=$$result; seconds[$${part_of[$$ended]}]=$$(( $$(date +%s) - start )); \
	done; \
	failed=0; \
	for part in $${parts[@]}; do \
	  echo "==== $$part: exit $${status[$$part]} after $${seconds[$$part]} s"; \
	  cat build/ci/$$part.log || status[$$part]=1; \
	  [ "$${status[$$part]}" = 0 ] || failed=$$((failed + 1)); \
	done; \
	for part in $${parts[@]}; do \
	  if [ "$${status[$$part]}" = 0 ]; then echo "ci: $$part passed in $${seconds[$$part]} s"; \
	  else echo "ci: $$part FAILED (exit $${status[$$part]}), log above and in build/ci/$$part.log"; fi; \
	done; \
	echo "ci: $$(( $${#parts[@]} - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Release 1.0's function: model self-test, specification, bench, mutants and coverage
ci-function:
	python3 -m model.selftest
	for doc in doc/*.rst; do python3 -m docutils --halt=warning $$doc /dev/null || exit 1; done
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci -j $(ci_jobs_function)

# The bench of each patched copy; every one runs, and the part fails if any failed
ci-patched:
	@status=0; \
	for entry in $(ci_patched); do \
	  config=$${entry%%:*}; target=$${entry#*:}; \
	  echo "ci-patched: $$target, then signoff/$$config.toml"; \
	  $(MAKE) --no-print-directory $$target && \
	  signoff run signoff/$$config.toml --only lock,design,bench --out build/signoff/ci-$$config -j $(ci_jobs_patched) \
	  || { echo "ci-patched: $$config FAILED"; status=1; }; \
	done; \
	exit $$status

# The flow to placement, then its checks side by side. Every check runs whatever the others
# give, and the output of each is kept together.
ci-flow:
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory -j 6 --keep-going --output-sync=target flow-check early scan-sim xreset-sim iso-sim slvt-share \
	  SIGNOFF_JOBS=$(ci_jobs_early) TESTS_THREADS=1

-include flow/flow.mk
include flow/handoff.mk
include tests/tests.mk
include eco/eco.mk
include eco/1.2/eco.mk
-include eco/1.2/bench.mk
-include eco/1.2/faults.mk

.PHONY: help model-test vectors model bench mutants early ci ci-function ci-patched ci-flow signoff signoff-rtl-alone
