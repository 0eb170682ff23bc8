Run 13: flow changes tried on run 09's netlist
==============================================

Database: run 09's synthesized netlist (frozen RTL, before the change for finding R1), taken
through the flow of this run's commits from the floorplan to global routing in a build folder of
its own, with the stages run one by one, then detailed routing of that global route. It judged
the flow changes that run 10's correlation and a reading of run 09's worst paths called for,
before the closing run. All timing is ``func`` at SS in the flow's own view.

Synthesis buffers
-----------------

The worst path of run 09 (``u_core.u_chk.check_gen[3]_reg`` to ``close_seen_reg``, -14.4 ps in
signoff) spent 420 ps in five BUFx2 in a row, each fanning out to ten loads::

     5   12.4282    0.0843    0.0511    0.4974 ^ u_core.g39489/Y (BUFx2_ASAP7_75t_L)
    10   24.7553    0.1607    0.1014    0.5988 ^ u_core.g39488/Y (BUFx2_ASAP7_75t_L)
    10   21.7410    0.1433    0.1151    0.7139 ^ u_core.g16713/Y (BUFx2_ASAP7_75t_L)
    10   22.2819    0.1465    0.1073    0.8213 ^ u_core.g16689/Y (BUFx2_ASAP7_75t_L)
    10   20.1330    0.1359    0.0946    0.9159 ^ u_core.g16372/Y (BUFx2_ASAP7_75t_L)

These are ABC's buffers for high fanout, placed before any cell had a place (5,541 of them).
The floorplan stage now removes them, and ``repair_design`` at placement builds each fanout
tree from the placed loads.

Slew after the incremental route, and test_mode
-----------------------------------------------

Run 10 found that most of run 09's slew misses were already in the flow's own global-route
estimate: 44 appeared in the incremental route after repair, and nothing repaired slew after it,
and the three clock-gate ``SE`` pins on ``test_mode`` were never repaired, because the mode holds
``test_mode`` at 0 and ``repair_design`` passes constant nets by. Every ``repair_design`` now runs
with the test pins free, global routing repairs slew a second time on its final guides with run
10's 35% margin, repairs setup with its 30 ps margin, and its gate stops the flow on any slew or
capacitance miss as well as on timing.

Figures
-------

Run 09's figures are from its own logs; run 13 ran the same stages with the changes above and
the wire RC of run 10, but with run 09's clock tree settings (30 um clusters, no repeaters) and
power grid. Cell counts are every instance the stage reports: standard cells, taps, tie cells,
clock and repair buffers and the nine macros; the final count also holds fill and decap.

.. list-table::
   :header-rows: 1

   * - stage
     - run 09 WNS (ps)
     - run 13 WNS (ps)
     - run 09 cells
     - run 13 cells
   * - placement
     - -1.8
     - -11.2 (clamp enable paths, rebuilt at the tree stage)
     - 56,786 (53.6%)
     - 53,765 (53.4%)
   * - clock tree and repair
     - +20.2
     - +3.2
     - 60,222
     - 57,929
   * - global route, before repair
     - -141.8
     - -39.4
     -
     -
   * - global route, after repair
     - +21.1
     - +28.2, hold +10.0, no slew or capacitance miss
     - 61,201 (55.0%)
     - 59,175 (55.1%)
   * - detailed route, extracted (SS)
     - -14.4 (signoff), 59 slew misses at SS
     - +33.1, no slew miss at SS
     -
     -

Placed wirelength fell from 505,527 um to 413,567 um. Detailed routing of run 13's global
route ended with no marker. Its extracted setup came out 4.9 ps better than its global-route
estimate, where run 09 lost 35.5 ps, so the refitted wire RC and the 30 ps margin hold on this
layout. Hold, TT, FF and the other modes of run 13 were not timed; the closing run gives them.

Clock tree trials
-----------------

On run 13's placement the engine's branch (``u_core_icg.u_icg``) spread 61.5 ps at SS at the
tree stage, against the project's 60 ps bound, where one level-5 buffer at (69.3, 40.5) um
fed seven leaves spread over 50 x 95 um. Four tree settings were tried from the same placed
database, judged with ``make clock-report`` at the tree stage (SS):

.. list-table::
   :header-rows: 1

   * - settings
     - engine branch (ps)
     - always-on clk_link (ps)
     - clock-pin slew at TT (ps)
   * - 30 um clusters (run 09's)
     - 61.5
     - 34.7
     - 46.8
   * - 30 um clusters, ``-balance_levels``
     - 61.5
     - 34.7
     - 46.8
   * - 30 um clusters, a buffer every 40 um
     - 50.1
     - 34.7
     - 46.8
   * - 30 um clusters, a buffer every 60 um
     - 56.1
     - 34.7
     - 46.8
   * - 20 um clusters, a buffer every 60 um
     - 35.0
     - 24.9
     - 37.1

The last is now the flow's. The always-on branch was 63.6 ps at global route on run 09's own
database and 61.7 ps on its extraction: its north registers (``u_link_rst``, ``u_pwr``) hung
94 um from their parent leaf buffer, with the split buffer placed at their centre. A split
buffer that far from its parent now stands half way, which gave the 34.7 ps above.
