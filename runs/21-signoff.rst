Run 21: release 1.1 and release 1.0 in one make signoff
=======================================================

Run 21 is ``make signoff SIGNOFF_FLAGS=--record`` at commit 2b8f84a, in the clone of run 19.
Release 1.0's stages were kept by their keys from run 19 (commit e882254, the same inputs), and
release 1.1's stages from ``make eco-final`` run in the same clone at commit 79088d6 just before,
whose inputs are those of 2b8f84a; the ECO's signoff netlist (``make eco-netlist``) was built
in this run. So the stages of this run were all built from the committed files of 2b8f84a, but
not in one invocation from an empty folder. The signoff runs of both configurations, the
hand-off views and every own check ran in this invocation. The ECO stages took 35 min (patch
and routing rounds 1,897 s, synthesis 98 s, repair round 113 s, fill and GDS 99 s), the two
signoff runs side by side 30 min, and the own checks about 15 min.

Both configurations give SIGNOFF PASS::

   SIGNOFF PASS lex_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS  frozen       7 of 7 items passed, 224 s
   PASS  equiv        6 of 6 items passed, 235 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS lex_engine_eco: 30 passed; not applicable: antenna, levels, faults, record

``record`` is not applicable because this run wrote ``runs/signoff.csv`` for both configurations.

The ECO
-------

The routing rounds converged in three rounds here, against five in run 20, because round 1
now extends the line ends of nets routed in an earlier round too::

   ECO route: round 0 left markers (route_touched: 22 routing violations left, ...), 13 nets named in them go to round 1
   Held route: 124 line ends extended, 6 markers added (4 of them on a rerouted net alone) in 410 s
   ECO route: round 1 left markers (... 2 markers ...), 4 nets named in them go to round 2
   ECO route: round 2 routed 4 nets, 6 line ends extended
   ECO route: 437 nets rerouted in 3 rounds, 43 removed with swept gates, 0 untouched nets with changed wires
   ECO: nothing to repair, the routed database goes on unchanged

.. list-table:: Release 1.0 (run 19, run 21) against release 1.1 (run 21), signoff's figures
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - cells added, removed, resized, moved (signoff ``frozen``)
     -
     - 63, 43, 0, 0
   * - nets rerouted (``frozen``; the ECO's own count)
     -
     - 455; 437 routed, 43 removed with the swept gates
   * - untouched nets with changed wires (``make eco-patch-wires``, ``make eco-wires``)
     -
     - 0, 0
   * - setup WNS at SS / TT / FF, ``func``
     - +14.5 / +153.9 / +230.2 ps
     - +14.5 / +154.1 / +231.1 ps
   * - hold at SS / TT / FF, every mode
     - +26.5 / +12.5 / +3.0 ps
     - +26.5 / +12.5 / +3.0 ps
   * - worst slew; worst capacitance
     - 267 ps; 10.5 fF
     - 267 ps; 14.1 fF (``u_apb_rst.g41570/Y`` in ``scan_shift`` at FF, the APB reset buffer that drives the new registers)
   * - static IR, ``VDD`` / ``VDD_SW`` / ``VSS``
     - 1.23 / 2.02 / 1.89%
     - 1.23 / 2.02 / 1.89%
   * - power in the workload's window
     - 93.9 mW
     - 93.8 mW
   * - router markers; signoff ``drc``
     - 0; pass
     - 0; pass (the router's full check adds four single-net markers, see the README)
   * - cells placed without taps; utilization
     - 54,257; 55.09%
     - 54,277; 55.10%
   * - pclk registers; scan chain 23; shift cycles
     - 1,208; 588 flops; 629
     - 1,211; 591 flops; 631

The worst setup and hold are equal because the patch lies in the pclk domain, whose paths have
most of their 10 ns, and touched none of the critical ``clk_link`` paths; the TT and FF setup
figures moved by under 1 ps with the rerouted nets.

Own checks on release 1.1's final netlist and database
------------------------------------------------------

Scan shift (24 chains, 631 shift cycles), the four-state reset simulation, the four-state
isolation simulation (43,867 ``VDD_SW`` nets forced, 1,584 always-on flops and 285 outputs
watched), SLVT share (1.81%), utilization (53.40% placed, 55.10% final), the clock report
(always-on ``clk_link`` flops 25.9 ps at SS, PHY port registers within 23.1 ps of their mean,
clock-pin slew 44.8 ps at TT) and both wire checks pass. The read-back of release 1.1's hand-off views
passes but for the UPF, which OpenROAD's ``read_upf`` still cannot read (tried again; the
``tool:`` row stands), so ``make signoff`` ended with an error as in run 16; the Liberty models'
port timing lies within 5.0 ps of the flat timing at SS, TT and FF. ``make eco-erratum`` passes:
47 counter snapshot cases fail on release 1.0's RTL. The whole invocation took 46 min.

Release
-------

``signoff run signoff/lex_engine_eco.toml --release`` on the same build then passed the release
bars, with the figures compared against the ``runs/signoff.csv`` that this run wrote::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lex_engine_eco: 31 passed; not applicable: antenna, levels, faults

It took 29 min. Run 21's release 1.1 database is release 1.1.
