Run 22: both releases from an empty build folder
================================================

Run 22 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit b8488f3, with an
empty build folder, so every stage of release 1.0 and release 1.1 was built in this one
invocation from the committed files. It took 2 h 55 min on this machine (03:02 to 05:58):

.. list-table:: Stages
   :header-rows: 1

   * - part
     - time
   * - release 1.0: synthesis, floorplan, placement, clock tree, global route
     - 27 min (119, 15, 372, 402 and 717 s)
   * - release 1.0: detailed route, ECO round, fill and GDS
     - 42 min (2,296, 113 and 122 s)
   * - release 1.1: patched copy, synthesis, cone copy and routing rounds, repair round, signoff
       netlist, fill and GDS
     - 42 min (0, 144, 2,099, 131, 2 and 123 s)
   * - hand-off views of both releases
     - 12 min
   * - ``signoff run`` on both configurations side by side
     - 36 min
   * - own checks, clock report, wire checks, hand-off read-back, ``make eco-erratum``
     - 19 min

Both configurations give SIGNOFF PASS::

   SIGNOFF PASS lex_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS  frozen       7 of 7 items passed, 220 s
   PASS  equiv        6 of 6 items passed, 148 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS lex_engine_eco: 30 passed; not applicable: antenna, levels, faults, record

``record`` is not applicable because the run wrote ``runs/signoff.csv``. The file it wrote equals
run 21's, byte for byte, for both configurations.

Reproduction
------------

Release 1.0's final database is byte-identical to run 19's and run 21's (and so to run 16's);
its GDS differs only in the date in its header. Release 1.1's final database is byte-identical
to run 21's, and the routing rounds repeated run 21's::

   ECO route: round 0 left markers (route_touched: 22 routing violations left, ...), 13 nets named in them go to round 1
   ECO route: round 1 left markers (route_touched: the full check finds 2 markers that the routed database does not have: ...), 4 nets named in them go to round 2
   ECO route: round 2 routed 4 nets, 6 line ends extended
   ECO route: 437 nets rerouted in 3 rounds, 43 removed with swept gates, 0 untouched nets with changed wires

The hand-off views built from it (LEF, the three Liberty models, bump map, pin order) equal
the committed ones in ``handoff/``. So every figure of run 21 stands for this run: setup
+14.5 ps at SS, hold +3.0 ps at FF, IR 1.23, 2.02 and 1.89%, 93.85 mW, 63 cells added, 43
removed, 455 nets rerouted (signoff's count).

Own checks
----------

On release 1.1's final netlist and database: scan shift (24 chains, 631 cycles), the four-state
reset and isolation simulations, SLVT share (1.81%), utilization (53.40% placed, 55.10% final),
the clock report (always-on ``clk_link`` flops 25.9 ps at SS, PHY port registers within
23.1 ps of their mean, clock-pin slew 44.8 ps at TT) and the three wire checks (0 untouched
nets changed) pass. The hand-off read-back passes for every view but the UPF; the Liberty
models' port timing lies within the check's 5.0 ps of the flat timing at SS, TT and FF for all
63 ports (2.96 ps the largest judged difference). The UPF still
does not read in OpenROAD 26Q2's ``read_upf`` (``invalid command name "upf_version"``, 8 of
the file's 11 commands missing), so ``make signoff`` ended with an error, as in runs 16 and 21,
and the ``tool:`` row stands. ``make eco-erratum`` passes: 47 counter snapshot cases fail on
release 1.0's RTL.

Release
-------

``signoff run signoff/lex_engine_eco.toml --release`` on this build then passed the release
bars, with the figures compared against ``runs/signoff.csv``::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lex_engine_eco: 31 passed; not applicable: antenna, levels, faults

It took 33 min, beside other work. Run 22's release 1.1 database is the same release 1.1 as
run 21's.
