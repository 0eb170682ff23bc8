Run 32: one make signoff of three releases, signed off side by side
====================================================================

Run 32 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 30eabab with an
empty build folder, started at 20:40 on 2026-12-26 and ended at 00:58, 4 h 18 min in all.
``make`` ended with an error, from ``make handoff-check`` alone (the UPF read-back). For its
first 18 minutes a CI check of a clean clone ran beside it at ``nice 19``; after that the
machine carried only this run. It is
the first ``make signoff`` in which the three configurations are signed off side by side and
the ``rtl`` items of the ECO releases are ``tool:`` rows (record of run 31), with ``make
signoff-rtl-alone`` after the whole runs.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - part
     - ended
     - result
   * - release 1.0, synthesis to GDS
     - 21:58 (78 min)
     - netlist and DEF identical to runs 26 and 28; ``place.odb`` differs from run 28's in 67
       bytes as before, the GDS in its dates
   * - release 1.1, the ECO on release 1.0
     - 22:33 (34 min)
     - netlist and DEF identical to run 28
   * - release 1.2, the ECO on release 1.1
     - 22:54 (21 min)
     - netlist and DEF identical to run 28
   * - hand-off views of the three releases
     - 23:09 (16 min)
     - built
   * - ``signoff run`` of the three configurations side by side, ``-j 5`` each
     - 00:03 (54 min)
     - release 1.0 **SIGNOFF PASS** (29 checks); release 1.1 **SIGNOFF PASS** (30 checks);
       release 1.2 **SIGNOFF OPEN** (29 passed, ``rtl`` open on its ``tool:`` row);
       ``runs/signoff.csv`` written again unchanged
   * - ``make signoff-rtl-alone``
     - 00:10 (7 min)
     - ``rtl`` of release 1.1 PASS in 423 s and of release 1.2 PASS in 408 s, each in a run of
       its own with its first reading proved about a minute after it was read; both judged
       ``passes``
   * - own checks on release 1.2's final netlist and database
     - 00:58 (48 min)
     - pass but the UPF read-back (``tool:`` row, ``read_upf`` still stops at ``upf_version``):
       scan shift through 24 chains (633 cycles), four-state reset and isolation, SLVT share
       1.81%, utilization 53.40% placed and 55.10% final, the clock report (always-on
       ``clk_link`` flops 26.4 ps at SS, clock-pin slew 44.8 ps), the wire checks (0, 437, 0,
       372 and 0 nets rerouted, no untouched net changed), the router's full check of release
       1.2's final database (0 markers, of 315 and 767 in the two tilings), the read-back of the
       views (1,866 figures of 654 ports within 5.0 ps of the flat timing at each corner), ``make
       eco-erratum`` (109 snapshot cases fail on release 1.0, no SIGPIPE now), ``make
       r12-erratum`` (53 of 53 listed cases fail on release 1.1) and ``make eco-misses`` (no
       listed miss)

The tool's lines::

   SIGNOFF PASS lex_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS  rtl          7 of 7 items passed, 2895 s
   SIGNOFF PASS lex_engine_eco: 30 passed; not applicable: antenna, levels, faults, record
   OPEN  rtl          4 of 6 items passed, 3168 s
           fail registers: 328 of 8144 registers' next states differ from the RTL: u_core.u_chk.armed, ...
           fail macros: 31 of 1073 macro inputs differ from the RTL: u_core.u_replay.u_ring3.u_macro/ce_in, ...
   SIGNOFF OPEN lex_engine_1.2 (not signed off): 29 passed; open: rtl; not applicable: antenna, levels, faults, record

Release 1.1's run also printed ``note: nothing fails under the pending row lex_engine_eco:rtl
in signoff 1.6d: remove the row if its fault is mended``: its ``rtl`` passed this time, and the
row stays because the check's verdict still hangs on the race below.

The rtl check
-------------

All three ``rtl`` checks took the slow path of small proofs that comes with ``gatesim`` in the
same run (record of run 31). Read from the files in each check's folder:

.. list-table::
   :header-rows: 1

   * - release
     - first reading done
     - first reading's large proof
     - result
   * - 1.0
     - 23:13
     - 23:38 (25 min of small proofs)
     - PASS, 2,233 s
   * - 1.1
     - 23:15
     - 23:49 (34 min)
     - PASS, 2,895 s
   * - 1.2
     - 23:13
     - none: the optimised second reading started at 23:52 (40 min)
     - fails, 328 registers unmatched (open on its ``tool:`` row)

So release 1.1 won the race with the check's own time-out this time and release 1.2 lost it,
on a netlist and RTL that the same check passes in a run of its own (runs 30 and 31, and ``make
signoff-rtl-alone`` here).

Timing, slew and IR, from the three whole runs: setup +14.5 ps at SS and hold +3.0 ps at FF in
every mode, in all three releases, as in runs 22, 26 and 28.

Not run or not established
--------------------------

Release 1.2 has no SIGNOFF PASS from one ``make signoff`` with the other two releases: its
``rtl`` check is open on a ``tool:`` row, with the check alone standing in. Why the check takes
its slow path beside ``gatesim`` was not established, nor which table of the database holds the
67 bytes of ``place.odb``.
