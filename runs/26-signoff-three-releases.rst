Runs 26 and 27: three releases in one make signoff, and release 1.2 signed off
==============================================================================

Run 26 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 39e29b6 with an
empty build folder, the first that builds and signs off all three releases. It took 3 h 22 min
(09:52 to 13:14): the flow stages of the three releases in 1 h 49 min, the views in 14 min, the
sign-off of releases 1.0 and 1.1 side by side in 42 min and the own checks in 37 min. Its
release 1.2 configuration could not pass there: that commit still had the first bench of
release 1.2, which fails four cases on the patch of record, and release 1.1's views in
``handoff/``. That signoff run was stopped at 12:07. Run 27 is ``signoff run
signoff/lex_engine_1.2.toml --record`` on a clean clone of commit 24f88a5, the bench of record,
with a copy of run 26's three release builds and views. The commits in between change the bench
patch of release 1.2, the committed views and documents, and no input of a layout stage.

Builds
------

.. list-table:: Run 26, stage by stage
   :header-rows: 1

   * - part
     - time
     - result
   * - release 1.0: synthesis, floorplan, placement, clock tree, global and detailed route,
       ECO round, fill and GDS
     - 57 min (96, 12, 354, 365, 583, 1,824, 86 and 92 s)
     - ``final.odb`` byte-identical to run 22's (and so to run 16's)
   * - release 1.1: synthesis, cone copy and routing rounds, repair round, netlist, fill and GDS
     - 31 min (127, 1,576, 88, 2 and 85 s)
     - ``final.odb`` and ``final.v`` byte-identical to run 22's; rounds as run 22's (437 nets in
       3 rounds, 0 untouched nets changed)
   * - release 1.2: synthesis, cone copy and routing round, repair round, netlist, fill and GDS
     - 21 min (112, 970, 92, 2 and 83 s)
     - ``final.odb`` byte-identical to run 25's database of record (372 nets in 1 round, 0
       untouched nets changed, nothing to repair)
   * - hand-off views of the three releases
     - 14 min
     -
   * - ``signoff run`` of releases 1.0 and 1.1 side by side (1.2 stopped)
     - 33 and 42 min
     - release 1.0 SIGNOFF PASS (29 checks); release 1.1 SIGNOFF FAIL on ``rtl`` alone (29 passed)
   * - own checks on release 1.2's final netlist and database, wire checks, full check,
       read-back, erratum and miss targets
     - 37 min
     - pass but the UPF read-back (tool row); ``make eco-erratum`` 109 snapshot cases fail on
       release 1.0; ``make r12-erratum`` 44 of the first bench's 44 listed cases fail on release
       1.1; no listed miss

Release 1.2's own checks, in detail: scan shift through 24 chains (633 cycles, chain 23 now 593
flops), the four-state reset and isolation simulations (43,867 ``VDD_SW`` nets forced, 1,586
always-on flops and 285 outputs watched), SLVT share 1.81%, utilization 53.40% placed and 55.10%
final, the clock report (PHY port registers within 23.3 ps of their mean, slew 44.8 ps), the
wire checks (0, 437, 0, 372 and 0 nets rerouted, no untouched wire changed), the router's full
check of the final database (0 markers; 315 and 767 in the two single tilings), and the
read-back of the views, whose 1,866 late and early port figures lie within 5.0 ps of the flat
timing at SS, TT and FF. The UPF still stops in ``read_upf`` (``invalid command name
"upf_version"``), so ``make signoff`` ended with an error, as in runs 16, 21 and 22. At commit
99df181 ``make r12-erratum`` found all 53 cases of the bench of record's list failing on
release 1.1 (``r12-erratum: 53 of 53 listed cases fail on release 1.1``).

So the edits of run 24 and 25 to ``eco/cones.py``, ``eco/route_patch.tcl`` and
``eco/held_route.tcl`` leave releases 1.0 and 1.1 as they were, and ``runs/signoff.csv`` came
out unchanged for both.

Release 1.1's ``rtl`` check
---------------------------

In run 26 the ``rtl`` check of release 1.1 found 328 registers without a partner::

   FAIL  rtl          4 of 6 items passed, 2439 s
           fail registers: 328 of 8142 registers' next states differ from the RTL: u_core.u_chk.armed, u_core.u_chk.limit[0], ...
           note: 69 registers of the RTL have no partner: u_core.u_replay.ring_in[31], ...

Its netlist, database and patched RTL are byte for byte those of run 22, where the check
passed. The check kept a second, optimised reading of the RTL (``read_slang-optimised``), which
renames registers, and its last proof held 2.5 KB of points against run 22's 134 KB. The
machine then ran three signoff runs, a release 1.2 signoff run and a bench (load about 15 on
15 cores). Run alone on run 26's build at 13:00 (``signoff run signoff/lex_engine_eco.toml
--only rtl``), the check passed in 406 s with the notes of run 22. The cause was not
established; a time budget of the check under load is suspected. Until one ``make signoff``
passes it in one piece the item stands in ``signoff/pending``.

Release 1.2 (run 27)
--------------------

::

   PASS  bench        16 of 16 items passed, 1266 s
   PASS  coverage     3 of 3 items passed, 1921 s
   PASS  gatesim      24 of 24 items passed, 2188 s
   PASS  mutants      2 of 2 items passed, 2383 s
   PASS  rtl          7 of 7 items passed, 2467 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS lex_engine_1.2: 30 passed; not applicable: antenna, levels, faults, record

``--record`` wrote release 1.2's 18 figures to ``runs/signoff.csv``. Mutants: 30 of 30 caught,
and 20 of 20 control mutants with one more proved equivalent. Coverage 98.6% of lines and 98.4%
of branches.

.. list-table:: Release 1.2 against release 1.1
   :header-rows: 1

   * - figure
     - release 1.1 (run 22)
     - release 1.2 (run 27)
   * - cells added / removed / resized (goal)
     - 63 / 43 / 0 (70, 43)
     - 46 / 32 / 0 (53, 32)
   * - nets rerouted (goal), untouched nets changed
     - 455 (600), 0
     - 381 (500), 0
   * - setup WNS, SS / TT / FF, ``func``
     - +14.5 / +154.1 / +231.1 ps
     - +14.5 / +150.9 / +228.6 ps
   * - setup WNS, SS, ``domain_off`` / ``scan_shift``
     - +14.5 / +3,906 ps
     - +14.5 / +3,901 ps
   * - hold, SS / TT / FF (every mode)
     - +26.5 / +12.5 / +3.0 ps
     - +26.5 / +12.5 / +3.0 ps
   * - static IR, ``VDD`` / ``VDD_SW`` / ``VSS``
     - 1.23 / 2.02 / 1.89%
     - 1.23 / 2.02 / 1.89%
   * - PHY port registers from their mean, clock-pin slew at TT
     - 24.1 ps, 44.8 ps
     - 24.6 ps, 44.8 ps
   * - worst slew at SS, capacitance at SS / FF
     - 267 ps, 12.5 fF at SS (run 26)
     - 267 ps, 16.7 / 18.8 fF (``u_apb_rst.g41570``, limit 23.04 fF)
   * - router's full check (two tilings), signoff ``drc``
     - 0 markers (run 24), pass
     - 0 markers, pass
   * - power in the workload's window
     - 93.85 mW
     - 93.85 mW
   * - flow time of the ECO
     - 42 min (run 22)
     - 21 min

The capacitance at the output of the ``presetn`` reset synchronizer rose because the patch
swept the two repair buffers of that net (the 22 synchronizer resets it drove are tied off) and
the net's remaining loads now hang on the synchronizer's own driver. It stays within the limit.

``signoff run signoff/lex_engine_1.2.toml --release`` on the same clone and builds, with the
figures just recorded, then passed the release bars::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lex_engine_1.2: 31 passed; not applicable: antenna, levels, faults

Not run or not checked
----------------------

The clean ``make signoff`` of run 26 did not sign off release 1.2 in one piece, and release
1.1's ``rtl`` passed only when run again alone, so the three releases are not yet signed off in
one ``make signoff``. Run 27 used copies of run 26's builds in a build folder of its own.
