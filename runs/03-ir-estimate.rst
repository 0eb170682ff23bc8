Run 04: static IR estimate at placement
=======================================

OpenROAD's ``analyze_power_grid`` on the placed database of run 04, typical corner, 0.70 V,
with estimated activity (0.5 on the PHY receive lanes, 0.1 elsewhere) and the macro power of the
specification (each fakeram_256x128 at 6 mW, each fakeregfile_128x64 at 4 mW, each
fakeram_256x64 at 3 mW; estimates). The sources are points every 2 um along the M9 straps under
each 20 um bump pad of ``flow/lex_engine/bumps.csv``. The limit is 2.4% of the supply at
workload power (3% at 1.25 times).

.. list-table::
   :header-rows: 1

   * - net
     - bumps
     - worst drop
     - share of supply
     - worst bump (x, y in um)
   * - VDD
     - 3
     - 9.13 mV
     - 1.30%
     - (201.7, 110)
   * - VDD_SW
     - 5
     - 12.62 mV
     - 1.80%
     - (101.7, 110)
   * - VSS
     - 7
     - 11.11 mV
     - 1.59%
     - (151.7, 110)

All three nets are within the limit. The estimate leaves out the clock tree's power and uses
an assumed activity, not the workload's, so the margin will shrink; signoff's ir check on the
routed design with the workload's activity is the figure that counts. The plan's budget asked
for six VDD_SW bumps; the 50 um grid over the fence as now sized gives five.
