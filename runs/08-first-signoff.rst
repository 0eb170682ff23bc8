Run 08: first detailed route, GDS and whole signoff run
=======================================================

Database: the flow of commit 8d54383 with 40 um clock clusters and no leaf split (the clock tree
of run 07's first attempt), routed by ``detail_route.tcl`` on six threads, then ``final.tcl``
(fill, supplies, final database, netlist and DEF) and ``stream.sh``.

* Detailed routing: 25,054 violations after the first pass, 6,414 after the second, 35, 6, 6 and
  0 after the sixth; about 25 minutes. No marker was left.
* The GDS was written with the three SRAM masters as empty cells (``GDS_ALLOW_EMPTY``).

``signoff run signoff/lex_engine.toml`` then ran every check in all three modes at SS, TT and
FF, in 14 minutes on eight jobs. Verdict: **SIGNOFF FAIL**, 21 checks passed, eight failed::

   PASS  lock placement size structure grid design crossings lvs equiv coverage bench macros
         parasitics corners routing exceptions constrained sdc drc mutants goals
   FAIL  gatesim rtl power ir slack clocks electrical record
   N/A   frozen antenna rebuilt levels faults

Hold passed at every corner and mode (worst +3.4 ps). DRC ran the kit's deck on 65 of the
die's 322 windows and found nothing outside the 16 rules that stock blocks break too. LVS on
ASAP7 traces the GDS's metal to the cells' pins (the kit has no LVS deck) and passed.

The failures, their causes and the fixes that went into the next run:

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - check
     - signoff's line
     - cause and fix
   * - gatesim, power, ir
     - every run on the final netlist: ``bench: scan_out ffffff outside scan shift``
     - The specification said only that the RTL drives ``scan_out`` low; the stitched chains
       drove it with the last flop of each chain, and the bench checks the pins for 0 outside
       scan shift. Power and IR need the workload on the final netlist and failed with it. Fix:
       every chain now ends in an AND2 on ``scan_en`` (``scan_stitch.tcl``), and the
       specification says that ``scan_out`` is 0 while ``scan_en`` is low. This also takes the
       chains' last flops off the port paths in ``func``.
   * - rtl
     - 64 of 8,186 registers' next states differ from the RTL (``u_core.req_line[*]``); the
       RTL's ``u_issue_arbiter.last[0]`` and ``u_fetch_arbiter.last[0]`` have no partner, and
       the netlist has ``last[2]`` and ``last[3]``
     - Yosys's FSM pass re-encoded the round-robin arbiters' two-bit last-served registers
       one-hot, so signoff could not pair the registers. Fix: synthesis with ``-nofsm``.
   * - slack
     - setup ``func`` and ``domain_off`` at SS -23.0 ps, four endpoints
       (``u_core.u_seq.free_tag[0]_reg`` to ``u_core.req_gen[2]_reg``); output setup ``func`` SS
       -8.9 ps (``u_pwr.closed_ordered_reg`` to ``phy_tx_data[133]``), two endpoints
     - The flow repaired setup with a 5 ps margin on global-route parasitics, and extraction
       after detailed routing took up to 29 ps more. Fix: a 20 ps setup margin in the clock
       tree and global route repairs.
   * - clocks
     - clock-pin slew at TT 77.5 ps (limit 60) at ``u_csr.cfg[419]_reg/CLK``, 15 pins; port
       registers 54.7 ps (TT) and 65.3 ps (FF) from their mean (limit 50 ps, 5% of the period)
       at ``u_aomem.fetch_addr[6]_reg``
     - The slew: pclk leaves in the always-on column (the flow's own estimate was 61.4 ps; the
       routed wires added about a quarter). Fix: 30 um clusters, the leaf split of run 07, and
       clock buffers upsized one size at a time wherever a load pin sees over 55 ps at the slow
       corner's estimate. The port register is chain 0's last flop, which drove
       ``scan_out[0]``; with the gate on ``scan_en`` it is no longer on a port path in
       ``func``. This run also settled signoff's bound: 50 ps, not 30.
   * - electrical
     - slew at SS on 95 pins: ``u_apb_rst.hold_first_reg/D`` and ``u_link_rst.hold_first_reg/D``
       6.36 ns; 38 asynchronous set and reset pins 0.54 to 0.87 ns; ``u_core_icg.u_icg/SE``
       418 ps; the rest 320 to 370 ps on nets of weak drivers
     - Synthesis maps every constant to one tie cell (177 loads on the TIELO net, 170 on the
       TIEHI net, which ties the unused sets). Fix: ``repair_tie_fanout`` at placement. The
       test pins are held by case analysis, which keeps ``buffer_ports`` and ``repair_design``
       off them; placement frees them for the electrical repair. The engine's clock gate is an
       ICGx4 in place of the ICGx1 (its output drove the tree's root 60 um away at 377 ps).
       Repair at global route takes a 25% slew margin in place of 10%.
   * - record
     - runs/signoff.csv has no row
     - The first run with ``--record`` writes it.

The figures of this run: ``setup_slack_ns`` -0.023, ``hold_slack_ns`` +0.003, 50,236 cells
synthesized (``synth_cells``), cell area 7,982 um2, wire 595,690 um, die 30,576 um2, core
29,805 um2, ``bench_tx_rate_pct`` and ``bench_rx_rate_pct`` 100.
