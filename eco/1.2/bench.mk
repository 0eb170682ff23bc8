# Release 1.2's bench on release 1.1's RTL, included by the top Makefile. The cases of presetn
# during the power handshake and of the errata of releases 1.0 and 1.1 test the fix, so the ones
# listed here must fail there; the target fails if any of them passes or the log is missing.

r12_erratum := $(R12_BUILD)/erratum
r12_erratum_log := build/signoff/r12-erratum/bench/run.test=clocks.log
r12_erratum_cases := \
  "presetn in mid-traffic with clk_link running" \
  "presetn with clk_link stopped, up to the drain timeout" \
  "presetn with clk_link stopped, after the drain timeout" \
  "of an iso_req power-down, clk_link running" \
  "of an iso_req power-down, clk_link stopped" \
  "of a pwr_good loss at P, clk_link running" \
  "of a pwr_good loss at P, clk_link stopped" \
  "of a power-up from iso_req falling at P, clk_link running" \
  "of the settle count from iso_req falling at P, clk_link stopped" \
  "presetn in a power-up with clk_link stopped" \
  "presetn after a drain timeout with clk_link stopped" \
  "iso_req raised again in pclk cycle" \
  "STATUS.link_clock after presetn" \
  "IRQ_STATUS.done after presetn" \
  "IRQ_STATUS.error after presetn"

r12-erratum:
	rm -rf $(r12_erratum) build/signoff/r12-erratum && mkdir -p $(r12_erratum)
	cp -r rtl tb design.json $(r12_erratum)/
	for patch in eco/rtl.patch eco/tb.patch eco/1.2/tb.patch; do \
	  patch -d $(r12_erratum) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 eco/design_json.py $(r12_erratum)/design.json $(r12_erratum)/design.json $(r12_erratum) clocks
	signoff run signoff/lex_engine_1.2_erratum.toml --only bench --out build/signoff/r12-erratum -j 4 \
	  > $(r12_erratum)/signoff.out 2>&1 || true
	@log=$(r12_erratum_log); \
	  test -f $$log || { echo "r12-erratum: no bench log $$log"; exit 1; }; \
	  total=$$(grep -c "^FAIL" $$log || true); \
	  passing=0; \
	  for name in $(r12_erratum_cases); do \
	    fails=$$(grep "^FAIL" $$log | grep -c -F "$$name" || true); \
	    passes=$$(grep "^PASS" $$log | grep -c -F "$$name" || true); \
	    echo "r12-erratum: $$fails failed, $$passes passed: $$name"; \
	    if [ "$$fails" -eq 0 ]; then passing=1; fi; \
	  done; \
	  if [ "$$total" -eq 0 ]; then echo "r12-erratum: no case fails on release 1.1"; exit 1; fi; \
	  if [ $$passing -ne 0 ]; then echo "r12-erratum: a listed case passes on release 1.1"; exit 1; fi; \
	  echo "r12-erratum: $$total cases fail on release 1.1, as the errata say"
