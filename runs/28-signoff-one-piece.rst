Runs 28 and 30: one make signoff of three releases, and the rtl check's time-out
================================================================================

Run 28 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 71da504 with an
empty build folder, on a machine that carried only one niced bench of one or two threads beside
it until 15:52 (run 29), and run 30 beside its own checks from 17:50. It took 4 h 41 min (14:01 to 18:42): the three releases' flow stages in 2 h 4 min, the views
in 15 min, the signoff runs in 1 h 32 min and the own checks in 50 min. The commit signs off releases 1.0 and 1.2 side
by side and release 1.1 after them, so that at most ten checks run at once, because release
1.1's ``rtl`` check had failed in run 26 with four signoff runs and a bench on the machine.

Release 1.0 gave **SIGNOFF PASS** (29 checks). Releases 1.1 and 1.2 each passed 29 checks and
failed ``rtl`` alone, both with the same 328 registers as run 26::

   FAIL  rtl          4 of 6 items passed, 2690 s
           fail registers: 328 of 8144 registers' next states differ from the RTL: u_core.u_chk.armed, u_core.u_chk.limit[0], ...
           fail macros: 31 of 1073 macro inputs differ from the RTL: u_core.u_replay.u_ring3.u_macro/ce_in, ...
           note: 69 registers of the RTL have no partner: u_core.u_replay.ring_in[31], ...
   SIGNOFF FAIL lex_engine_1.2 (not signed off): 29 passed; failed: rtl; not applicable: antenna, levels, faults, record

So load alone was not the cause: release 1.1 ran with one other signoff run and a load of about
five.

Builds
------

.. list-table:: Run 28, stage by stage
   :header-rows: 1

   * - part
     - time
     - result
   * - release 1.0: synthesis, floorplan, placement, clock tree, global and detailed route,
       ECO round, fill and GDS
     - 69 min (111, 17, 406, 416, 821, 2,153, 112 and 91 s)
     - netlist and DEF of ``final.odb`` identical to run 26's
   * - release 1.1: synthesis, cone copy and routing rounds, repair round, netlist, fill and GDS
     - 33 min (104, 1,691, 96, 2 and 88 s)
     - netlist and DEF identical to run 26's; 437 nets rerouted, 0 untouched nets changed
   * - release 1.2: the same stages
     - 22 min (117, 1,011, 119, 2 and 100 s)
     - netlist and DEF identical to run 26's; 372 nets rerouted, 0 untouched nets changed
   * - hand-off views of the three releases
     - 15 min
     - committed views rebuilt (``rebuilt`` passes on all three configurations)
   * - ``signoff run`` of releases 1.0 and 1.2 side by side, then of release 1.1
     - 30 and 48 min, then 44 min
     - release 1.0 SIGNOFF PASS; releases 1.1 and 1.2 fail ``rtl`` only
   * - own checks on release 1.2's final netlist and database, wire checks, full check,
       read-back, erratum and miss targets
     - 50 min
     - pass, except the UPF read-back (the ``tool:`` row) and ``make eco-erratum`` (below)

Unlike runs 22 and 26, the databases are not byte-identical to run 26's. Release 1.0's
``place.odb`` differs in 67 bytes from run 26's while its DEF, netlist and the global placement
before it are identical; each later stage is keyed on its input's content, so all of them ran
again, and the final databases of the three releases differ from run 26's in 71 bytes each with
identical DEF and netlists. The bytes lie in the database's internal tables, which the DEF does
not show; we have not found which table holds them. Timing, IR and the other figures of the
three configurations came out as in runs 26 and 27, and ``runs/signoff.csv`` was written again
unchanged (setup +14.5 ps at SS, hold +3.0 ps at FF in all three).

The own checks: scan shift through 24 chains (633 cycles), the four-state reset and isolation
simulations, SLVT share 1.81%, utilization 53.40% placed and 55.10% final, the clock report
(PHY port registers within 23.3 ps of their mean, clock-pin slew 44.8 ps), the wire checks (0,
437, 0, 372 and 0 nets rerouted, no untouched net changed), the router's full check of release
1.2's final database (0 markers, of 315 and 767 in the two tilings), the read-back of the views
(1,866 figures of 654 ports within 5.0 ps of the flat timing at each corner), ``make
r12-erratum`` (53 of 53 listed cases fail on release 1.1) and ``make eco-misses`` (no listed
miss). The UPF stops in ``read_upf`` as before (``invalid command name "upf_version"``). ``make
eco-erratum`` found its 109 snapshot cases failing on release 1.0 as it should, but ended with
status 141: its ``grep | head`` took SIGPIPE under ``pipefail``, the fault that ``make
r12-erratum`` had shown earlier. Commit 99bb133 prints the lines with one ``awk``, and the
recipe's tail, run by hand on run 28's log, then counts 109 and ends with status 0.

The rtl check
-------------

The ``rtl`` check first reads the RTL as written and proves the netlist against it. Where that
reading did not finish, it went on to a second, optimised reading of the RTL, in which registers
are renamed and merged, and failed there. The times in the check's folder:

.. list-table::
   :header-rows: 1

   * - run, release
     - first reading done
     - optimised reading started
     - result
   * - 26, release 1.1
     - 11:59
     - 12:33
     - fail, 328 registers
   * - 27, release 1.2
     - 12:11
     - none (final proof at 12:45)
     - pass, 131 points on random runs
   * - 28, release 1.2
     - 16:22
     - 16:58
     - fail, 328 registers
   * - 28, release 1.1
     - 17:11
     - 17:47
     - fail, 328 registers
   * - 26 (alone, ``--only rtl``), release 1.1
     - 
     - none
     - pass in 406 s

In whole runs the check spent this time in many small proofs of the first reading (the last
ones written with up to 561 KB of counterexamples) before its final proof, and moved on at 34
to 36 minutes where it failed. That looked like the check's time-out, which ``patience``
multiplies (4 in these runs), so run 30 tried 8.

Run 30
------

Run 30 is ``signoff run`` on run 28's builds at commit 99bb133, first with ``patience = 8`` in
the three configurations (a working copy, committed as b86e62e and taken back in f25b40e):

- release 1.2, whole run, ``-j 5``, beside run 28's own checks and the next item (a load of
  about ten): the first reading was done at 17:53 and the optimised one started at 18:43, 50
  minutes later, and ``rtl`` failed as in run 28 (``FAIL  rtl  4 of 6 items passed, 3427 s``,
  the same 328 registers). The run was stopped there.
- release 1.1, whole run, ``-j 4``, started at 17:57: stopped at 18:47, still in the first
  reading of ``rtl``, to free the machine.

Then, with ``patience = 4`` as committed, ``signoff run --only rtl -j 1`` alone on the machine:

- release 1.2: **PASS** in 478 s. The first reading's final proof came 70 s after the reading,
  with no small proofs before it::

     PASS  rtl          7 of 7 items passed, 478 s
             note: not a full proof: 131 of 25920 compare points rest on 20000 random cycles (u_core.u_rx.sum_first[0], ...)

- release 1.1: **PASS** in 464 s, the first reading's final proof 72 s after the reading::

     PASS  rtl          7 of 7 items passed, 464 s
             note: not a full proof: 131 of 25914 compare points rest on 20000 random cycles (u_core.u_rx.sum_first[0], ...)

So a longer patience does not cure the failure, and the check takes a different path on the
same inputs when the other checks run beside it. Why it does is not established. The next step
is a whole ``make signoff`` in which the rtl check does not share the machine with the other
checks of its run, or a finding of what in a whole run changes its path.

Not run or not established
--------------------------

No ``make signoff`` has yet given SIGNOFF PASS on all three releases in one piece. Why the rtl
check takes another path beside the other checks is not established, nor which of the
database's tables holds the 67 bytes by which release 1.0's ``place.odb`` differs from run 26's.
Run 30's whole runs were stopped once their verdict was known, so their other checks were not
all seen through.
