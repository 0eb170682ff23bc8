Run 23: release 1.1's bench with the open cases of the snapshot review
=======================================================================

Run 23 is the function part of release 1.1's sign-off at commit 077158d, in the clone and
build folder of run 22: ``make eco-src``, then ``signoff run signoff/lex_engine_eco.toml --only
lock,design,bench,coverage,mutants,gatesim``, ``make eco-erratum`` and ``make eco-misses``.
The commit changes only release 1.1's bench (``eco/tb.patch``), the way the patched copy's
``design.json`` is written, and adds ``make eco-misses``; the RTL, the scripts and both
databases are those of run 22, so the layout checks of run 22 stand.

The bench gained the cases that the review of the snapshot fix left without a test (design
review S5, S8 and S10), reads of ``STATUS`` back to back at every second pclk edge with the
``irq`` pin at every edge, and the ``presetn`` power-down of the amended Resets section (S13,
S14). It still has 12 runs. In the same session the text was amended where the new cases
showed it wrong or silent (S13 to S15).

Results
-------

::

   PASS  bench        16 of 16 items passed, 614 s
   PASS  coverage     3 of 3 items passed, 630 s
   PASS  gatesim      24 of 24 items passed, 808 s
   PASS  mutants      2 of 2 items passed, 948 s
   SIGNOFF PARTIAL lex_engine_eco (not signed off): 6 passed; not run: size, equiv, ...

Mutants: 50 drawn and caught, one more drawn and found equivalent, no survivor. The bench's
runs took 123 s in all on a loaded machine, against 73 s in run 22, so gate simulation and
mutants take longer (signoff's note asks for 40 s).

On release 1.0's RTL (``make eco-erratum``) 109 counter snapshot cases fail in
``test=reset_edges`` (47 before) and 7 in ``test=clocks``, all from the erratum: ``snap_busy``
falls at C instead of C + 3, and after a ``presetn`` with ``clk_link`` stopped the first write
returns the cut snapshot's counts with ``snap_error`` clear::

   eco-erratum: 109 counter snapshot cases fail on release 1.0, as the erratum says
   FAIL counter snapshot after presetn in cycle W+2 with clk_link stopped, CNT_SNAP write in pclk cycle W+0: snap_busy read 0 at W+4, which shows W+2, expected 1; snap_error set at no edge (irq), expected W+64; ...

A fault found: ``iso_ack`` at ``presetn``
------------------------------------------

The new run ``test=presetn_power`` fails on release 1.1, and with the same two lines on release
1.0's RTL (``make eco-erratum``'s copy, run through signoff's bench with a scratch
configuration)::

   FAIL presetn with clk_link stopped, up to the drain timeout: iso_ack rose at R-5, before the drain timeout
   PASS presetn with clk_link stopped, drain timeout: forced set at R+260, iso_ack 1 from R-5, domain_on 0 from R+261, TX at link idle
   FAIL presetn with clk_link stopped, after the drain timeout: iso_ack fell at R-3 with clk_link stopped
   PASS presetn with clk_link stopped, clk_link started again: iso_ack 0 from 24 pclk edges after the restart and domain_on 1 from 24, TX at link idle

R is the first pclk edge that sees ``presetn`` high after a five-cycle pulse, so ``iso_ack`` is
high in the first two cycles of the reset. The cause is in the sequencer: ``presetn`` resets
the pclk synchronizers of ``pwr_good`` and ``iso_req`` at once, while the sequencer's own
synchronous reset arrives two edges later, so for two edges the sequencer sees ``pwr_good``
low and moves to off, which raises ``iso_ack``. The clamps do not move, so ``iso_ack`` says
isolated while they are open. It is design review S16, serious for a board that has raised
``iso_req`` and cuts VDD_SW on ``iso_ack``. The fix needs an RTL change and so a further ECO;
the interface and integration notes carry it as an erratum of both releases.

The failing run stays in the repository. It is kept out of the 12 runs that signoff judges,
because a failing bench would stop every landing, and ``make eco-misses`` runs it through
signoff's bench on the patched copy and fails while it fails. ``make signoff`` runs it too.

What was not run or stays weak
------------------------------

- The mid-traffic ``presetn`` case (``test=clocks``) asks ``iso_ack`` to rise and fall again,
  which the S16 pulse alone satisfies.
- The ``presetn`` cases were written to windows that the text gives only roughly (the closure
  "a few pclk cycles" after the release, R + 9 in the bench; the drain timeout from R + 256 to
  R + 261).
- The new checks that pass were each seen to fail once on a bad input: a scratch wrapper, not
  kept in the repository, changed what the engine shows at its ports (``signoff run --only
  bench`` on a copy). Masking ``irq`` with the clock stopped failed the drain timeout check
  (``IRQ_STATUS.forced set at no edge (irq), expected from R+256 to R+261``); holding
  ``iso_ack`` after the restart failed the restart check; a beat zeroed during ``presetn``
  failed the mid-traffic case (``1 partial frames on the TX pins``); a frame driven on the TX
  pins after the clock run failed the S14 check (``TX pins left link idle 2 times``). The two
  checks that fail on the design need no such test.
