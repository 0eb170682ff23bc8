Run 09: the whole signoff run of record
=======================================

Database: the flow of commit 56ccf1a (the fixes of run 08) from synthesis to detailed routing
by ``make`` (stage by stage: ``make grt``, then ``make route``), then ``final.tcl`` and
``stream.sh`` run by hand on a copy of the routed database; no ECO round. This is what ``make
final`` now does from the routed database; ``make signoff`` itself has not yet run in one piece
from a clean checkout. ``signoff run
signoff/lex_engine.toml --record`` on it took 22 minutes on eight jobs, beside other work.

Flow figures, ``func`` at SS in the flow's own view (SS and FF loaded together):

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - cells
     - utilization
   * - placement
     - -1.8
     - -4.3
     -
     - 56,786
     - 53.6%
   * - clock tree and repair
     - +20.2
     - 0
     - +9.4
     - 60,222
     - 54.6%
   * - global route, before repair
     - -141.8
     - -1,025.2
     -
     -
     -
   * - global route, after repair
     - +21.1
     - 0
     - +2.0
     - 61,201
     - 55.0%
   * - detailed route, extracted (as signoff)
     - -14.4
     - -14.4
     - +1.8
     - 61,201
     - 55.0%

The worst path before repair at global route was the clamp enable's ``set_max_delay`` path
from ``u_pwr.clamp_forced_reg`` (pclk) to ``u_pwr.closed_ordered_reg`` through the clamp tree;
repair buffered it. Detailed routing took 56 minutes on six threads: 27,429 markers after the
first pass, 7,875, 8,377, then 1,327, and 0 after the twentieth pass.

The clock tree (``make clock-report``, clock tree stage): ``u_core_icg`` as an ICGx4 took about
130 ps off the engine's insertion (361 ps mean at SS, against 492 ps in run 07), and the
always-on and engine branches now track over the corners: the PHY port registers lie within
13.3 ps of their mean at every corner (34 ps in run 07), and the worst clock-pin slew at TT is
37.2 ps. Three clock buffers were upsized and three leaves split.

Signoff verdict: **SIGNOFF FAIL**, 25 checks passed, three failed::

   PASS  lock placement size structure grid design equiv lvs parasitics corners bench crossings
         routing power coverage exceptions constrained clocks sdc gatesim drc mutants rtl goals
   FAIL  slack electrical ir
   N/A   frozen antenna rebuilt levels faults record (written, not compared)

Against run 08: gatesim, power and rtl now pass (scan_out gated, ``-nofsm``); clocks pass (port
registers and slew); the tie nets' 6.4 ns slew is gone. ``rtl`` proved all but 131 of 25,902
compare points and ran 20,000 random cycles on those. Hold is met at every corner (+4.9 ps).
Power in the workload's window is 93.4 mW.

What fails, each a row of signoff/pending:

* ``slack``: setup -14.4 ps at SS in ``func`` and ``domain_off``, one endpoint
  (``u_core.u_chk.check_gen[3]_reg`` to ``u_core.u_chk.close_seen_reg``).
* ``electrical``: 59 pins over the 320 ps slew limit at SS (6 at TT, 4 at FF), worst
  ``u_csr.g6188/A`` 547 ps, on nets of weak drivers across the always-on column, and
  ``u_core_icg.u_icg/SE`` (the buffered ``test_mode`` net) at 411 ps at TT.
* ``ir``: VDD_SW 3.23% and VSS 2.75% against 2.4%, both at the scoreboard register file
  ``u_core.u_chk.u_sb1`` (142.8, 118.5) um; VDD passes. The placement estimate of run 04
  (1.80% and 1.59%) had no macro power in it.

The ECO round
-------------

The ECO stage (``flow/lex_engine/eco.tcl``) extracts the routed database, repairs slew, setup
and hold on the extracted wires, legalizes only new and resized cells, and routes again. On this
database it found setup -14.4 ps, hold +1.8 ps and 59 slew misses, and added 174 cells. Three
attempts, none finished:

* Routing only the nets of changed cells (incremental global route, wires of those nets
  destroyed) on the database of run 08: the detailed router crashed (``checkConnectivity break,
  net pwdata[0]``, exit 139).
* Destroying every signal wire and routing the block again from a fresh global route, on the
  database of run 08: it routed clean, but setup went from +10.6 ps after repair to -25.8 ps on
  the new wires (``u_pwr.closed_ordered_reg`` to the TX pins).
* The same on this database: global route stopped with congestion after 15 passes (GRT-0116).
  A fourth attempt, which leaves the remaining overflow to the detailed router
  (``-allow_congestion``, as ``eco.tcl`` now stands), was stopped after eight minutes, still in
  global routing, to leave the machine to the landing checks; it has no result.

So the ECO round is taken only with ``LEX_ECO=1``, and ``make final`` builds the final views
from the routed database, as for this run.
