# Release 1.2's bench on release 1.1's RTL, included by the top Makefile. The cases listed here
# test the fix of design review S16 and its class, so each must fail on release 1.1; the target
# fails if one of them passes or is missing, or if the log is missing. The other cases of presetn
# during the power handshake judge behaviour that release 1.1 already has.

r12_erratum := $(R12_BUILD)/erratum
r12_erratum_log := build/signoff/r12-erratum/bench/run.test=clocks.log
r12_erratum_cases := \
  "presetn in mid-traffic with clk_link running" \
  "presetn with clk_link stopped, up to the drain timeout" \
  "presetn with clk_link stopped, after the drain timeout" \
  "presetn in pclk cycle P+0 of an iso_req power-down, clk_link running" \
  "presetn in pclk cycle P+1 of an iso_req power-down, clk_link running" \
  "presetn in pclk cycle P+2 of an iso_req power-down, clk_link running" \
  "presetn in pclk cycle P+3 of an iso_req power-down, clk_link running" \
  "presetn in pclk cycle P+4 of an iso_req power-down, clk_link running" \
  "presetn in pclk cycle P+0 of an iso_req power-down, clk_link stopped with a beat on the TX pins" \
  "presetn in pclk cycle P+1 of an iso_req power-down, clk_link stopped with a beat on the TX pins" \
  "presetn in pclk cycle P+2 of an iso_req power-down, clk_link stopped with a beat on the TX pins" \
  "presetn in pclk cycle P+3 of an iso_req power-down, clk_link stopped with a beat on the TX pins" \
  "presetn in pclk cycle P+4 of an iso_req power-down, clk_link stopped with a beat on the TX pins" \
  "presetn in pclk cycle P+128 of an iso_req power-down, clk_link stopped with a beat on the TX pins" \
  "presetn in pclk cycle P+248 of an iso_req power-down, clk_link stopped with a beat on the TX pins" \
  "presetn in pclk cycle P+250 of an iso_req power-down, clk_link stopped with a beat on the TX pins" \
  "presetn with the drain timeout at its edge 0, clk_link stopped with a beat on the TX pins" \
  "presetn with the drain timeout at its edge 1, clk_link stopped with a beat on the TX pins" \
  "presetn with the drain timeout at its edge 2, clk_link stopped with a beat on the TX pins" \
  "presetn with the drain timeout at its edge 3, clk_link stopped with a beat on the TX pins" \
  "presetn in pclk cycle P-4 of a pwr_good loss at P, clk_link running" \
  "presetn in pclk cycle P-3 of a pwr_good loss at P, clk_link running" \
  "presetn in pclk cycle P-2 of a pwr_good loss at P, clk_link running" \
  "presetn in pclk cycle P-1 of a pwr_good loss at P, clk_link running" \
  "presetn in pclk cycle P+0 of a pwr_good loss at P, clk_link running" \
  "presetn in pclk cycle P+1 of a pwr_good loss at P, clk_link running" \
  "presetn in pclk cycle P+2 of a pwr_good loss at P, clk_link running" \
  "presetn in pclk cycle P+3 of a pwr_good loss at P, clk_link running" \
  "presetn in pclk cycle P-4 of a pwr_good loss at P, clk_link stopped with a beat on the TX pins" \
  "presetn in pclk cycle P-2 of a pwr_good loss at P, clk_link stopped with a beat on the TX pins" \
  "presetn in pclk cycle P+0 of a pwr_good loss at P, clk_link stopped with a beat on the TX pins" \
  "presetn in pclk cycle P+1 of a pwr_good loss at P, clk_link stopped with a beat on the TX pins" \
  "presetn in pclk cycle P+2 of a pwr_good loss at P, clk_link stopped with a beat on the TX pins" \
  "presetn in pclk cycle P+3 of a pwr_good loss at P, clk_link stopped with a beat on the TX pins" \
  "pwr_good low for 2 ns between two pclk edges, domain on in mid-traffic" \
  "pwr_good low for 6 ns between two pclk edges, domain on in mid-traffic" \
  "presetn in pclk cycle P+20 of a power-up from iso_req falling at P, clk_link running" \
  "presetn in pclk cycle P+21 of a power-up from iso_req falling at P, clk_link running" \
  "presetn in pclk cycle P+25 of a power-up from iso_req falling at P, clk_link running" \
  "presetn in pclk cycle P+26 of a power-up from iso_req falling at P, clk_link running" \
  "presetn in a power-up with clk_link stopped 205 link edges after iso_req fell, clamps not yet open" \
  "presetn in a power-up with clk_link stopped 218 link edges after iso_req fell, clamps not yet open" \
  "presetn with edge 1 at E-2, E the first pclk edge after clk_link stopped in a power-up as the clamps opened, clamps open or opening" \
  "presetn with edge 1 at E-1, E the first pclk edge after clk_link stopped in a power-up as the clamps opened, clamps open or opening" \
  "presetn with edge 1 at E+4, E the first pclk edge after clk_link stopped in a power-up 3 link edges after the clamps opened, clamps open or opening" \
  "pwr_good low for 2 ns between two pclk edges, in a power-up from iso_req falling at P" \
  "pwr_good low for 6 ns between two pclk edges, in a power-up from iso_req falling at P" \
  "presetn after a drain timeout with clk_link stopped and iso_req high" \
  "STATUS.link_clock after presetn with clk_link stopped, eight stops" \
  "STATUS.link_clock after presetn with clk_link running, eight phases" \
  "presetn with edge 1 at W+64 of a snapshot whose acknowledge is first seen at W+64" \
  "IRQ_STATUS.done after presetn with STATUS.done 1 and clk_link stopped" \
  "IRQ_STATUS.error after presetn with an error event taken before it and clk_link stopped"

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
	  listed=0; failed=0; \
	  for name in $(r12_erratum_cases); do \
	    listed=$$((listed + 1)); \
	    if grep -q -F "FAIL $$name:" $$log; then failed=$$((failed + 1)); \
	    else echo "r12-erratum: passes or missing on release 1.1: $$name"; fi; \
	  done; \
	  awk '/^FAIL/ && shown++ < 8 { print substr($$0, 1, 200) }' $$log; \
	  echo "r12-erratum: $$failed of $$listed listed cases fail on release 1.1, $$total FAIL lines in all"; \
	  if [ "$$total" -eq 0 ]; then echo "r12-erratum: no case fails on release 1.1"; exit 1; fi; \
	  if [ $$failed -ne $$listed ]; then exit 1; fi
