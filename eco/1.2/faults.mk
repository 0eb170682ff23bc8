# Damaged copies of release 1.2's RTL for the bench checks that pass on release 1.1 as well,
# included by the top Makefile. Each fault is a patch in eco/1.2/faults, applied after the four
# release patches, with the bench cases that it must fail in the .cases file beside it: one case
# a line, and after a " | " a text that the case's FAIL line must hold. Each entry below names a
# fault and the bench run that holds its cases. The target fails if a listed case passes, is
# missing or fails without its text, or if a copy or a log is missing. R12_FAULTS can name some
# of the faults, with spaces between them.

r12_faults_dir := $(R12_BUILD)/faults
r12_faults := \
  presetn_holds_power_state:clocks \
  iso_req_power_up_ack_held:clocks \
  opening_hold_in_reset:clocks \
  link_state_sync_reset:clocks \
  snap_check_kept:clocks \
  stop_wait_256:clocks
r12_fault_names := $(foreach entry,$(r12_faults),$(firstword $(subst :, ,$(entry))))
R12_FAULTS ?= $(r12_fault_names)
R12_FAULT_JOBS ?= 1

.PHONY: r12-faults

r12-faults: r12-src
	@status=0; \
	if [ -n "$(filter-out $(r12_fault_names),$(R12_FAULTS))" ] || [ -z "$(strip $(R12_FAULTS))" ]; then \
	  echo "r12-faults: R12_FAULTS names no fault, or one not in the list: $(R12_FAULTS)"; exit 1; \
	fi; \
	for entry in $(filter $(addsuffix :%,$(R12_FAULTS)),$(r12_faults)); do \
	  fault=$${entry%%:*}; run=$${entry#*:}; \
	  copy=$(r12_faults_dir)/$$fault; out=build/signoff/r12-fault-$$fault; \
	  cases=eco/1.2/faults/$$fault.cases; log=$$out/bench/run.test=$$run.log; \
	  rm -rf $$copy $$out && mkdir -p $$copy; \
	  if ! { test -f $$cases && cp -r $(r12_src)/rtl $(r12_src)/tb $$copy/ && \
	         patch -d $$copy -p1 --fuzz=0 --no-backup-if-mismatch < eco/1.2/faults/$$fault.patch > $$copy/patch.log && \
	         python3 eco/design_json.py design.json $$copy/design.json $$copy $$run; }; then \
	    echo "r12-faults: $$fault: the copy was not made, see $$copy"; status=1; continue; \
	  fi; \
	  start=$$(date +%s); \
	  signoff run signoff/lex_engine_1.2_faults.toml -D fault=$$fault --only bench --out $$out -j $(R12_FAULT_JOBS) \
	    > $$copy/signoff.out 2>&1 || true; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if ! test -f $$log; then echo "r12-faults: $$fault: no bench log $$log"; status=1; continue; fi; \
	  listed=0; failed=0; \
	  while IFS= read -r line; do \
	    case "$$line" in ''|'#'*) continue;; esac; \
	    name=$${line%% | *}; text=""; \
	    if [ "$$name" != "$$line" ]; then text=$${line#* | }; fi; \
	    listed=$$((listed + 1)); \
	    verdict=$$(grep -F "FAIL $$name:" $$log || true); \
	    if [ -z "$$verdict" ]; then echo "r12-faults: $$fault: passes or missing: $$name"; \
	    elif [ -n "$$text" ] && ! grep -q -F -- "$$text" <<< "$$verdict"; then \
	      echo "r12-faults: $$fault: fails without \"$$text\": $$name"; \
	    else failed=$$((failed + 1)); fi; \
	  done < $$cases; \
	  total=$$(grep -c "^FAIL" $$log || true); \
	  echo "r12-faults: $$fault: $$failed of $$listed listed cases fail (test=$$run, $$total FAIL lines in all, $$seconds s)"; \
	  if [ $$listed -eq 0 ] || [ $$failed -ne $$listed ]; then status=1; fi; \
	done; \
	exit $$status
