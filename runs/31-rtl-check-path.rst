Run 31: what in a whole signoff run changes the rtl check's path
=================================================================

In runs 26, 28 and 30 the ``rtl`` check of releases 1.1 and 1.2 failed inside whole ``signoff
run`` invocations and passed in runs of its own on the same builds (record of runs 28 and 30).
Run 31 runs the check on run 28's builds of release 1.2 (and release 1.0 for comparison) in
runs that hold it together with one other check or group at a time, each with its own
``--out``, at commit 71da504's configurations (``patience = 4``, as at the head), on
2026-12-26 from 19:44. Several ran side by side; the machine's load was 7 to 21.

The check first reads the RTL as written (``read_slang-written``) and then proves the netlist
against it. On its fast path the first proof (an ``abc.aig`` of 136 KB) comes about a minute
after the reading. On its slow path it writes many small proofs first (``abc.aig`` of 3 to 19
KB, with counterexamples), and only then the large one. The table gives the times read from
the files in each run's ``rtl`` folder.

.. list-table::
   :header-rows: 1
   :widths: 6 10 30 12 12 30

   * - run
     - release
     - ``signoff run`` options
     - reading done
     - large proof
     - result
   * - A
     - 1.2
     - ``--only rtl -j 5``
     - 19:44:54
     - 19:46:04
     - PASS, 489 s
   * - B
     - 1.2
     - ``--only function,logic -j 5``
     - 19:45:43
     - 20:16:27 (small proofs from 19:47)
     - PASS, 2,500 s; 11 checks passed
   * - D
     - 1.2
     - whole run, ``-j 1``
     - 19:49:58
     - none by 19:51 (small proofs from 19:50)
     - stopped at 19:51 once its path was seen (the other checks ran side by side at ``-j 1``
       too)
   * - E
     - 1.2
     - ``--only rtl,equiv -j 2``
     - 19:49:21
     - 19:50:35
     - PASS, 490 s
   * - F
     - 1.2
     - ``--only rtl,frozen -j 2``
     - 19:49:48
     - 19:51:43
     - PASS, 580 s
   * - G
     - 1.2
     - ``--only rtl,structure,crossings -j 2``
     - 19:49:50
     - 19:51:13
     - PASS, 553 s
   * - H
     - 1.2
     - ``--only rtl,design -j 2``
     - 19:52:42
     - 19:54:01
     - PASS, 583 s
   * - I
     - 1.2
     - ``--only rtl,lock -j 2``
     - 19:52:48
     - 19:54:05
     - PASS, 616 s
   * - J
     - 1.2
     - ``--only rtl,gatesim -j 2``
     - 19:52:46
     - 20:27:56 (small proofs from 19:53)
     - PASS, 2,506 s
   * - K
     - 1.2
     - ``--only rtl,bench -j 2``
     - 19:52:41
     - 19:53:59
     - PASS, 597 s
   * - N
     - 1.2
     - ``--only rtl -j 1`` beside ten busy loops (load 21)
     - 19:56:46
     - 19:58:49
     - PASS, 602 s
   * - P
     - 1.0
     - ``--only rtl,gatesim -j 2``
     - 20:01:15
     - 20:10:19 (small proofs before)
     - PASS, 1,244 s
   * - Q
     - 1.0
     - ``--only rtl -j 1``
     - 20:01:25
     - 20:02:52
     - PASS, 486 s
   * - S
     - 1.2
     - ``--only rtl -j 1`` with a trial pending row ``lex_engine_1.2:rtl``
     - 20:01:48
     - 20:03:05
     - PASS, 467 s, and the note ``nothing fails under the pending row lex_engine_1.2:rtl in
       signoff 1.6d: remove the row if its fault is mended``

What it shows
-------------

- The slow path came in every run that held ``gatesim`` beside ``rtl`` (B, D, J, P) and in
  none without it (A, E to I, K, N, Q, S). Machine load is not the cause: under a load of 21
  the check alone took the fast path (N). Nor is the core count: ``-j 5`` alone took the fast
  path (A), and a whole run at ``-j 1`` the slow one (D).
- On the slow path the first reading of release 1.2 took 31 to 35 minutes of small proofs (B,
  J), and release 1.0's about 9 minutes (P; 21 minutes in run 28's whole run). Runs 26 and 28
  moved to the optimised second reading at 34 to 36 minutes and failed there; runs 22 and 27
  and run 31's B and J finished the first reading just in time and passed. With ``patience =
  8`` the move came at 50 minutes, and release 1.2 had still not finished its small proofs
  beside a load of about ten (run 30). Whether an ECO release passes in a whole run is
  therefore a race between the slow path and the check's own time-out.
- So the command's verdict on one netlist and RTL hangs on which other checks share its run
  and on their timing. That is a fault of the command, not of the design: both ECO releases'
  ``rtl`` rows in signoff/pending are now ``tool:`` rows, and ``make signoff-rtl-alone`` (the
  command's own ``rtl`` check, each ECO configuration in a run of its own, judged by its
  ``PASS  rtl`` line) stands in. Its judgement was seen to fail on run 28's output of release
  1.1, which holds ``FAIL  rtl`` and no PASS line, and to pass on run S's.
- A pending row under which nothing fails gives a note and does not change the verdict (S).

The signoff command was not edited or read; only its options and its output folders were.
Also tried again in this run: OpenROAD 26Q2 still has no ``upf_version``,
``create_supply_port``, ``create_supply_net``, ``connect_supply_net``, ``create_supply_set``,
``add_port_state``, ``create_pst``, ``add_pst_state`` or ``set_domain_supply_net`` command
(``info commands`` in ``openroad -no_init``), so the UPF read-back stays a ``tool:`` row.

Not run or not established
--------------------------

Which part of ``gatesim`` the ``rtl`` check reacts to was not established. The whole-run
``-j 1`` trial (D) was stopped once its path was known. Run 31 used release 1.2's builds for
all but P and Q; release 1.1's check was not run beside ``gatesim`` alone.
