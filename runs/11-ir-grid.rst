Run 11: IR drop at the scoreboard register files
================================================

Signoff's ``ir`` check on the final database of run 09 failed VDD_SW and VSS at the scoreboard
register file ``u_core.u_chk.u_sb1``. We reproduced it, brought the flow's IR estimate into line
with signoff's analysis, and strengthened the grid over the register files and the bump map.
Figures that rest on the SRAMs' typical-only Liberty and on the macro power of the limits are
estimates.

Cause
-----

Signoff's analysis draws each macro's own Liberty power at the workload's activity plus the
figure of the limits. A ``fakeregfile_128x64`` then takes 9.5 mW (5.5 mW of its own and 4 mW)
on 8.36 x 33.6 um, about 13.6 mA at 0.70 V and four times the current density of the other
macros. Its supply pins are 45 horizontal M4 bars a net. Over ``u_sb1`` the mesh had a single
VSS strap on M5 (0.12 um), two of VDD_SW, no VDD_SW strap on M7, and one or two cuts where an M5
strap meets an M6 strap. So the whole current of the macro ran along one or two narrow M5 straps.
Signoff's reading, repeated on run 09's final database with ``--only ir``::

   fail drop/VDD_SW: 3.2264 % (at most 2.4), 22.6 mV at u_core.u_chk.u_sb1.u_macro (142.798, 118.464)
   fail drop/VSS: 2.7497 % (at most 2.4), 19.2 mV at u_core.u_chk.u_sb1.u_macro (142.798, 118.08)

The cells around the scoreboards sat at about 14 mV on VDD_SW, so the register files themselves
added about 8 mV. The nearest VSS bump was 17 um away. The local grid was the first cause, and
the distance to the VDD_SW bumps (33 um) the second.

The IR estimate
---------------

``ir_estimate.tcl`` did include the macro power. It set each macro to the limits' figure with
``set_pdnsim_inst_power``, and the solver adds a power set in this way to the power that it
computes from the Liberty, which is the sum that signoff uses. What made the estimate wrong was
the rest: the activity was 0.1 on every input, propagated through the logic, and the feed points
differed from signoff's. On run 09's final database the old script gave VDD_SW 8.46% and VSS
5.98%, where signoff has 3.23% and 2.75%.

The estimate now works as follows.

* ``make ir-activity`` runs the bench's workload on the RTL with Verilator, once to find the
  power window and once more with a SAIF of that window (``ir_activity.sh``, ``ir_activity.sv``),
  and ``ir_activity.py`` turns it into a table of toggle rate and duty for each of the 88,769
  nets.
* ``ir_estimate.tcl`` gives that activity to the input ports, to every register by its name
  (7,976 of 8,108 registers match, and the run stops below 90%), to nets that keep their RTL
  name, and to the macros' input pins. Propagated data densities are held to one toggle a cycle,
  since the XOR trees of the CRC and PRBS logic otherwise reach several.
* The feed points are a square of the strap's width every 4 um along the M9 straps under each
  pad, as ``bump_map.tcl`` writes them for signoff, and M8 and M9 have 0.40 ohm a square.
* Each macro gets the limits' figure on top of its own power, and the report gives the sum, the
  power of each net and the macro outlines for the drop map. The run fails when a net is over
  2.4%.

On run 09's final database, the same one that signoff read, the estimate and signoff agree:

.. list-table::
   :header-rows: 1

   * - net
     - signoff ``ir``
     - old estimate
     - new estimate
   * - VDD
     - 8.62 mV, 1.23%, ``u_script1``
     - 1.21%
     - 8.64 mV, 1.23%, ``u_script1``
   * - VDD_SW
     - 22.6 mV, 3.23%, ``u_sb1``
     - 8.46%
     - 22.60 mV, 3.23%, ``u_sb1``
   * - VSS
     - 19.2 mV, 2.75%, ``u_sb1``
     - 5.98%
     - 19.25 mV, 2.75%, ``u_sb1``

The remaining difference is 0.02 mV or less. The estimate's own power is 56.3 mW before the
macro figures against signoff's 52.4 mW, because propagated activity still runs above the
counted toggles in the logic between registers.

At placement the estimate is less close. There is no clock tree, so about 3.6 mW of clock
buffers are missing, and OpenSTA gives the SRAM clock pins behind the engine's clock gate only a
few percent of the clock's activity, whatever is set on them, so each macro loses most of its own
power (``u_sb1`` 4.3 mW at placement against 9.5 mW on the final database). VDD_SW then carries
47 mW at placement against 74 mW. The placement figure is therefore optimistic at the macros, and
the check on the final database is the one that counts.

Fix
---

Grid over the register files (``pdn.tcl``, settings in ``setup.tcl``). The pair of register files
and the pin channel between them get a band of extra straps in the fence's mesh. On M5 the band
has 0.312 um straps every 1.35 um, alternating VDD_SW and VSS, a quarter pitch off the mesh's own,
so every M4 supply pin now meets four or five straps of its net (1x5 and 1x2 cut arrays). On M7
it has 0.544 um straps every 1.8 um, 0.9 um off the mesh's own, so no M6 strap runs more than a
micron to reach M7, and M7 meets the M8 straps with 21 x 7 cut arrays. M6, M8 and M9 are
unchanged, and the M6 to M7 connections keep their 0.078 um cut pitch. The usual way, an
instance grid with straps of its own, failed here: pdngen builds no straps for an instance grid
inside the fence's region (PDN-0232, seen with every layer and width tried), and an instance
grid with a halo left a channel that reached no M7 strap (PDN-0179). pdngen bounds a strap set
only across its straps, so the band runs the height of the fence. Power metal on M5 rises from
4.4% to 7.3% of the core and on M7 from 9.5% to 13.1%, in a band about 29 um wide.

Bumps (``bump_map.tcl``). The checkerboard over the fence had two phases that put the same
number of VDD_SW sites over the ring, and the first one won, with five VDD_SW sites. The map now
takes the phase with more VDD_SW sites first, which gives the six of the plan and a VDD_SW site
at (160, 110), about 17 um from ``u_sb1``. VSS keeps six sites, one at (110, 110) next to
``u_sb0``. The feed points in ``signoff/lex_engine.toml`` were written again by
``make bump-map``. The macros did not move.

Results
-------

Signoff cannot read the placed database (``error run: extraction found no routed net``). So the
new grid was also checked on run 09's routed database with its power grid removed and built
again by ``pdn.tcl``, with its supply wires and pins removed first. Its signal wiring
is run 09's and was not routed around the new straps, so that database serves the IR check only.

.. list-table::
   :header-rows: 1

   * - net
     - run 09, signoff
     - new grid and bumps, signoff
     - new grid and bumps, estimate (same database)
     - new grid and bumps, estimate at placement
   * - VDD
     - 1.23%
     - 8.62 mV, 1.23%, ``u_script1``
     - 8.64 mV, 1.23%
     - 8.58 mV, 1.23%
   * - VDD_SW
     - 3.23%, ``u_sb1``
     - 14.0 mV, 2.00%, ``u_sb0``
     - 14.10 mV, 2.01%, ``u_sb0``
     - 9.04 mV, 1.29%, logic at (93, 10)
   * - VSS
     - 2.75%, ``u_sb1``
     - 13.2 mV, 1.89%, ``u_script0``
     - 13.33 mV, 1.90%, ``u_script0``
     - 11.92 mV, 1.70%, ``u_script0``

Signoff's lines on the regridded database::

   PASS  ir           3 of 3 items passed, 392 s
   drop/VDD 1.2309 % (at most 2.4), 8.62 mV at u_aomem.u_script1.u_macro (211.724, 73.008)
   drop/VDD_SW 2.0023 % (at most 2.4), 14 mV at u_core.u_chk.u_sb0.u_macro (122.386, 118.464)
   drop/VSS 1.8921 % (at most 2.4), 13.2 mV at u_aomem.u_script0.u_macro (211.724, 115.824)

All three nets are within signoff's 2.4%. VDD and VSS are below the 2.0% we aimed for, and
VDD_SW reaches 2.0023%, just over it. The register files now add about 1 mV to their
surroundings, against 8 mV before. What remains is the distance from ``u_sb0`` to the VDD_SW
bumps (38 um to the one at (160, 110)), which the mesh above M7 sets. A first band over each
register file alone left the pin channel between them, with the macros' clock buffers, at
2.70% (18.9 mV at ``clkbuf_macro_u_core_u_chk_u_sb0_u_macro``), so the band now covers the
channel too. On the same database the estimate is within 0.1 mV of signoff on every net.

The estimate on the same routed database separates the two changes (worst drop, VDD is 1.23% in
every case):

.. list-table::
   :header-rows: 1

   * - grid
     - bump map
     - VDD_SW
     - VSS
   * - run 09
     - five VDD_SW sites (run 09)
     - 3.23%, ``u_sb1``
     - 2.75%, ``u_sb1``
   * - run 09
     - six VDD_SW sites
     - 3.80%, ``u_sb0``
     - 3.15%, ``u_sb1``
   * - register file band
     - five VDD_SW sites (run 09)
     - 2.10%, ``u_sb1``
     - 1.76%, ``u_sb0``
   * - register file band
     - six VDD_SW sites
     - 2.01%, ``u_sb0``
     - 1.90%, ``u_script0``

The band does most of the work. The sixth VDD_SW site alone makes things worse, since it takes
the VSS site at (160, 110) and the VDD_SW site at (110, 110) next to ``u_sb0``. With the band it
lowers VDD_SW by 0.09 points and raises VSS by 0.14 points, to a lower worst net, and it is the
map that the plan asks for.

.. figure:: 11-ir-grid-vdd-sw.png

   VDD_SW drop in signoff's analysis of the regridded database, from no drop (blue) to 16 mV
   (red), with the macros in their own pins' colour and the VDD_SW pads outlined in white. It
   was drawn by ``flow/lex_engine/drop_map.py`` from signoff's ``ir/VDD_SW.voltage.csv``.

Placement is unchanged by the grid: 56,786 cells, WNS -1.8 ps and TNS -4.3 ps at SS, and
``make util-check`` 53.56% on the placed core.

Not checked
-----------

* DRC of the new straps and vias: signoff's ``drc`` needs a GDS of a routed database, and none
  was built. The cut arrays are pdngen's, with the cut pitches that passed in run 09.
* Routing: no global or detailed route ran on the new grid. The bands take M5 and M7 tracks over
  the register files, their pin channel and the logic below them.
* ``grid`` and the other layout checks on the regridded database.
* The register files' current is the Liberty's at a typical corner plus the limits' figure, an
  estimate in both parts.
