Run 16: the whole sign-off in one piece, the run of record
===========================================================

Run 16 is one ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 9cc611f with an
empty build folder. It differs from run 15 only in what run 15 showed: the stale pending rows are
gone, the hand-off views of run 15 are committed under ``[[rebuilt]]``, and the own checks find the
final netlist. Synthesis, floorplan, placement, the clock tree, global route and detailed route
repeated run 15's figures exactly (the same inputs and thread counts), the ECO round found nothing to
repair, and the hand-off views came out byte for byte as committed::

   route: done in 2561 s
   ECO: before at SS: setup WNS 14.5 ps, TNS 0.0 ps, hold 26.5 ps, 0 slew misses
   ECO: before at FF: setup WNS 245.9 ps, TNS 0.0 ps, hold 2.5 ps, 0 slew misses
   ECO: nothing to repair, the routed database goes on unchanged
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  electrical   19 of 19 items passed, 363 s
   PASS  slack        69 of 69 items passed, 366 s
   PASS  ir           3 of 3 items passed, 1358 s
   SIGNOFF PASS lex_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every figure of signoff's report equals run 15's except the RTL simulation time, so the tables of
runs/15-signoff.rst hold for this run too. ``runs/signoff.csv`` was written by this run.

.. list-table:: Signoff on the final database of run 16
   :header-rows: 1

   * - figure
     - measured
     - limit
   * - setup WNS at SS, ``func`` and ``domain_off``
     - +14.5 ps (``u_core.u_seq.free_tag[0]_reg`` to ``u_core.req_gen[3]_reg/D``)
     - 0
   * - hold, worst of every corner and mode
     - +3.0 ps at FF (``u_core.u_tx.frame[104]_reg`` to ``frame[106]_reg/SI``)
     - 0
   * - slew, worst pin
     - 267 ps at SS (``u_core.g40801/A``), no pin over
     - 320 ps
   * - capacitance, worst pin
     - 10.5 fF at FF, no pin over
     - 23.04 fF
   * - PHY port registers from their mean
     - 21.6 ps at SS, 23.6 at TT, 24.4 at FF
     - 50 ps
   * - clock-pin slew at TT
     - 44.8 ps
     - 60 ps
   * - static IR at the workload's power
     - ``VDD`` 1.23%, ``VDD_SW`` 2.02% (``u_core.u_chk.u_sb0``), ``VSS`` 1.89%
     - 2.4%
   * - power in the workload's window
     - 93.9 mW, 71.9 mW of it in the SRAMs (an estimate)
     -
   * - die
     - 30,576 um2, aspect 1.60
     - 30,900 um2, 1.58 to 1.62
   * - cells
     - 50,381 at synthesis, 44,618 logic cells, 54,257 placed without taps
     -

The project's own checks then ran inside the same ``make signoff`` on the final netlist and
database, and ``make signoff`` ended after 7,854 s with an error from the UPF read-back alone::

   scan: 24 chains, 629 shift cycles at 10.0 ns
   SCAN SHIFT PASS
   RESET X PASS
   isolation: 43867 VDD_SW nets forced, 1581 always-on flops and 285 outputs watched
   ISOLATION X PASS
   slvt share: 985 of 54257 cells are SLVT, 1.82% (limit 32%), 1.38% of cell area
   utilization: 48879 cells 7488.2 um2, 4792 taps 139.7 um2, 9 macros 8286.4 um2
   utilization: 53.40% (target 53%, allowed 52.0% to 60.0%)
   utilization: 54257 cells 7994.4 um2, 4792 taps 139.7 um2, 9 macros 8286.4 um2
   utilization: 55.09% (target 53%, allowed 52.0% to 60.0%)
   VDD clk_link flops          slow        372    335.1    340.6    361.3     26.2
   VDD_SW u_core_icg.u_icg flops slow     5617    318.9    342.5    360.3     41.4
   clock-pin slew at typical: worst 44.8 ps at u_aomem.hold_record[0][44]_reg/CLK, limit 60 ps
   nets_rerouted 0
   untouched_nets_changed 0
   Port timing at SS: 63 ports within 5.0 ps of the flat timing
   Check upf stand-in: 23 commands read, domains PD_AON PD_SW, PD_SW u_core with 36252 instances on VDD_SW, 719 clamps on clamp_open, states 2
   handoff-check: upf FAILED
   make signoff rc=2 in 7854 s

In the Liberty read-back (``compare_SS.rpt`` and the other corners) the model's setup and clock
to output differ from the flat timing by at most 2.99 ps at SS, 2.50 at TT and 2.57 at FF, and
the inputs' hold by 0.00 ps. Output hold is not judged, since the model keeps only the latest
clock-to-output arc.

The utilization lines count standard cells without taps and fill (48,879 placed, 54,257 final);
taps and macros are listed apart. The clock report's columns are pins, minimum, mean, maximum and
skew in ps; the project's bound is 60 ps a branch. Every other part of the view read-back passed
(abstract, supplies, netlist, constraints of each mode, GDS, Liberty port timing at SS, TT and
FF).

The bench inside signoff's ``bench`` check gave the figures of the link that the README quotes.
The worst NAK came 7 cycles after the corrupted frame (limit 12), and in each of the 11 bench runs that measure it a
tag closed by a completion was used again 12 to 13 cycles after the completion's beat 0 (limit 15:
8 for the verdict and 7 for the issue path)::

   bench 27835.370 ns bench: engine NAKs 60, worst NAK latency 7 cycles, CRC errors 60, forced 0, queue refusals 0
   bench 13235.370 ns bench: engine NAKs 4, worst NAK latency 7 cycles, CRC errors 1, forced 2, queue refusals 0
   bench 56685.370 ns bench: tag reuse with every tag open: worst 13, best 12, mean 12.5 cycles over 16 completions, limit 15

Release
-------

``signoff run signoff/lex_engine.toml --release`` then ran on the same build folder, with this
run's ``runs/signoff.csv`` to compare against, and passed the release bars::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lex_engine: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.0 is this database and its hand-off views.

At commit 15818a3 the ECO round's routing path had changed (run 17). On a copy of this run's build
folder, ``make final`` kept every stage to detailed routing, ran the ECO round again and kept the
final database, since the new ECO database was byte-identical::

   eco: done in 84 s
   final: inputs unchanged,  build/lex_engine/final.gds kept

Not met or not checked
----------------------

* ``make handoff-check`` fails on the UPF only, as listed in signoff/pending: OpenROAD's
  ``read_upf`` stops at ``upf_version``. The stand-in reading of the file passes. So
  ``make signoff`` ends with an error although signoff and every other own check pass.
* ``VDD_SW`` drops 2.02%, over the 2.0% that the grid was designed for; signoff's 2.4% is met.
* The ECO round's routing path did not run, as nothing needed repair. Run 17 tried it on a test
  copy of this layout.
* The deck of the ``drc`` check ran on 65 of the die's 322 windows, as signoff draws them.
