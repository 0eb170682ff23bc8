Run 15: the new flow from a clean clone to signoff
===================================================

Run 14 was the first attempt, at commit 3c1d741 (the register file grid band, the sixth
``VDD_SW`` bump, the project's wire RC, the second slew repair, the tree with 20 um clusters).
It had reached the clock tree (placement WNS -5.8 ps, 53,671 cells, 53.4%) when the machine was
shut down, and nothing of it was kept.

Run 15 started again from an empty build folder. ``make route`` ran on a clean clone of commit
31cfaff (the flow of run 14 with run records added). The clone was then brought to commit 560e416,
which adds the ECO round of run 12 and changes no input of synthesis to detailed routing, so
``make signoff SIGNOFF_FLAGS=--record`` kept those six stages by their keys and ran the ECO
round, fill, the GDS, the hand-off views, ``signoff run`` and the project's checks::

   synth: inputs unchanged, build/lex_engine/synth.v kept
   ...
   route: inputs unchanged, build/lex_engine/route.odb kept
   eco: running, log in build/lex_engine/eco.log
   ECO: before at SS: setup WNS 14.5 ps, TNS 0.0 ps, hold 26.5 ps, 0 slew misses
   ECO: before at FF: setup WNS 245.9 ps, TNS 0.0 ps, hold 2.5 ps, 0 slew misses
   ECO: nothing to repair, the routed database goes on unchanged

Every class of signoff passed on the final database. ``slack``, ``electrical`` and ``ir`` still
failed, each only on its stale pending rows from run 09::

   FAIL  electrical   19 of 22 items passed, 360 s
           fail pending/slew/*/SS: nothing fails under the pending row lex_engine:electrical:slew/*/SS: remove the row
   FAIL  slack        69 of 71 items passed, 363 s
           fail pending/setup/func/SS: nothing fails under the pending row lex_engine:slack:setup/func/SS: remove the row
   FAIL  ir           3 of 5 items passed, 1070 s
           fail pending/drop/VDD_SW: nothing fails under the pending row lex_engine:ir:drop/VDD_SW: remove the row
   SIGNOFF FAIL lex_engine (not signed off): 24 passed; failed: ir, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` had nothing to compare in that clone and ``rebuilt`` had no entry yet. The own checks on
the final netlist did not run inside ``make signoff``: ``FINAL_CHECKS`` was expanded before the
flow's settings named the build folder, so they looked for ``/final.v`` and stopped. They were
run afterwards on the same final database. The rows were removed, the hand-off views of this run
were committed with ``[[rebuilt]]`` entries, the variable was fixed, and run 16 repeats the whole
``make signoff`` in one piece from a clean clone.

.. list-table:: Flow, ``func`` at SS, the flow's own view (cells are every standard cell, taps and
   clock buffers included, fill not)
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - cells
     - utilization
     - time (s)
   * - placement
     - -5.8
     - -12.6
     -
     - 53,671
     - 53.4%
     - 376
   * - clock tree
     - +15.8
     - 0
     - +6.3
     - 57,736
     - 54.6%
     - 469
   * - global route, before repair
     - -39.2
     - -2,539.6
     -
     -
     -
     -
   * - global route
     - +30.5
     - 0
     - +3.1
     - 59,049
     - 55.1%
     - 784
   * - detailed route, extracted (ECO round's view)
     - +14.5
     - 0
     - +2.5 (FF)
     - 59,049
     - 55.1%
     - 2,294

Synthesis gave 50,381 cells, and the floorplan removed 5,761 synthesis buffers. Detailed routing
ended with no marker and global route with no overflow. Setup lost 16 ps between global route and
extraction, within the 26 ps that runs/10-estimate-correlation.rst gives for a single endpoint.

.. list-table:: Signoff on the final database of run 15
   :header-rows: 1

   * - figure
     - run 09
     - run 15
     - limit
   * - setup WNS, SS (``func``, ``domain_off``)
     - -14.4 ps
     - +14.5 ps (``u_core.u_seq.free_tag[0]_reg`` to ``u_core.req_gen[3]_reg``)
     - 0
   * - hold, worst of SS, TT, FF and modes
     - +4.9 ps
     - +3.0 ps at FF (``u_core.u_tx.frame[104]_reg`` to ``frame[106]_reg/SI``)
     - 0
   * - slew, worst pin at SS
     - 547 ps, 59 pins over
     - 267 ps, none over
     - 320 ps
   * - static IR, ``VDD``
     - pass
     - 1.23% (8.6 mV, ``u_aomem.u_script1``)
     - 2.4%
   * - static IR, ``VDD_SW``
     - 3.23%
     - 2.02% (14.1 mV, ``u_core.u_chk.u_sb0``)
     - 2.4%
   * - static IR, ``VSS``
     - 2.75%
     - 1.89% (13.2 mV, ``u_aomem.u_script0``)
     - 2.4%
   * - clock-pin slew at TT
     - 58.6 ps
     - 44.8 ps
     - 60 ps
   * - PHY port registers from their mean, SS
     - 29 ps
     - 21.6 ps
     - 50 ps
   * - power in the workload's window
     - 93.4 mW
     - 93.9 mW (71.9 mW SRAMs, an estimate)
     -
   * - cells without taps (signoff's ``placed_cells``)
     - 56,409
     - 54,257
     -

The project's own checks, run by hand on the final netlist and database of this run, passed::

   scan: 24 chains, 629 shift cycles at 10.0 ns
   SCAN SHIFT PASS
   RESET X PASS
   isolation: 43867 VDD_SW nets forced, 1581 always-on flops and 285 outputs watched
   ISOLATION X PASS
   slvt share: 985 of 54257 cells are SLVT, 1.82% (limit 32%), 1.38% of cell area
   utilization: 54257 cells 7994.4 um2, 4792 taps 139.7 um2, 9 macros 8286.4 um2
   utilization: 55.09% (target 53%, allowed 52.0% to 60.0%)

The isolation simulation ran with no power-up exception: every ``VDD_SW`` flop powers up
unknown. The exception that run 09's netlist needed (``u_core.u_seq.cur_line[38]_reg``) no longer
held in this flow's netlist, so the check stopped on it in CI, and without it the placed and the
final netlist both pass.

The project's clock report passed on the final database: the always-on ``clk_link`` flops spread
26.2 ps at SS against the 60 ps bound (61.7 ps in run 09), the engine's branch 41.4 ps, the PHY port
registers at most 23.4 ps from their mean, and clock-pin slew 44.8 ps at TT. The ECO round's wire
count was 0 rerouted and 0 untouched nets changed, since it had nothing to repair. Every view of
``make handoff-check`` read back except the UPF (the tool row in signoff/pending); the Liberty
port timing of the 63 judged ports was within 5 ps of the flat timing at each corner.

Not met or not checked
----------------------

* ``VDD_SW`` drops 2.02% at the workload's power, just over the 2.0% that the grid was designed
  for (signoff's limit is 2.4%). The placement estimate of run 11 gave 2.00%.
* Hold at FF is +3.0 ps on a scan path, where the flow's ECO view read +2.5 ps.
* The ECO round's incremental route was not exercised, as nothing needed repair.
* ``make rc-correlation`` on this routed database fails its own bounds. The project's wire RC,
  fitted on run 09, puts total wire capacitance 9.8% over the extraction (bound 3%, the
  platform's figures 5.8%) and reads the worst slews up to 72.5% low (bound 35%). Setup stays
  inside its bound: the worst 50 endpoints read 11.3 ps optimistic on average and at most
  23.7 ps (bound 30)::

     corrected  WNS   30.54 ps, slack over extracted: mean  11.30, range  -3.92 to  23.68 ps
     corrected: total wire C +9.8% against the extraction (bound 3%)
     corrected: slew -72.5% below the extraction's (bound 35%)
     rc_correlation: FAIL, the corrected estimate is outside its bounds

  The repair margins (30 ps of setup and 35% of slew) absorbed the difference, so it cost no
  closure, but the estimate no longer predicts this layout within the bounds of run 10. The wire
  RC was not fitted again.
