Run 17: the ECO round holds the untouched nets' wires
=====================================================

The ECO round (``flow/lex_engine/eco.tcl``) now reroutes only the nets that it touched and puts
every other wire back exactly as it was in the routed database. We ran it on a copy of the routed
database of run 15 in which a side script had swapped 157 cells to another threshold flavour:
the first three data cells of the 20 longest paths at SS went to RVT, and every cell of the 200
shortest paths at FF to SLVT. A swap keeps every shape, so the copy stays routed as it was, and the round had
real setup and hold work to do. It rerouted 520 nets, left the wires of the other 54,970 signal
nets unchanged, and the router finished with no marker. ``make eco-wires`` passes on it. The
stages were run by hand with ``openroad`` in a build folder of their own (``route_spef.tcl``,
then ``eco.tcl``) on four threads, beside other work. ``make eco``, ``make final`` and signoff
were not run.

Why untouched wires moved
-------------------------

There were two causes. The first is the one of run 12: the detailed router rips up and reroutes
the neighbours of its new wires, whatever their wire type. The second had gone unseen.
``global_route -end_incremental`` destroys the wire of every net that it marked after
``-start_incremental``, and a threshold swap marks every net of its cell. In a side session on
the copy, one swap of ``u_core.g29181`` (``NAND2x1`` RVT to SLVT) left its three nets without
wires once the incremental route ended. The router then routed those nets again, although the
round counted them as untouched. The first full run of the new round held every other wire and
still changed 158 untouched nets, each of them on a cell that repair had swapped, for example
``net2702`` on ``load_slew3015`` (``BUFx6f`` RVT to SLVT)::

   ECO: 520 nets rerouted of 55490, 158 untouched nets with changed wires

So run 12's statement that a threshold swap keeps its nets' wires was true only up to the global
route.

How the round holds them
------------------------

The round now detaches the wire of every untouched net before ``global_route -end_incremental``
and attaches it again afterwards. The detached wire is the same database object, so nothing in
its encoding changes.

For the detailed route each untouched net with a wire is made special. Every shape of its wire
becomes a special wire: the segments and vias, and also the router's patches, which the wire's
path iterator skips and which are read from the encoded wire. Its own wire is detached and kept.
The router treats special wiring as fixed shapes and routes the changed nets around them. After
the route the special wires are destroyed, and the kept wire is attached again. Two other steps
were found necessary on the platform's ``gcd`` design:

* The held nets' pins are disconnected during the route and connected again after it. With the
  pins on a special net the router stopped when it wrote its access points back
  (``[ERROR DRT-0300] Preferred access point is not found``), and in one run it crashed in
  ``dbITerm::setAccessPoint``.
* The held nets' guides are removed and written back in their order afterwards. With them the
  router stopped on ``[ERROR DRT-0218] Guide is not connected to design``.

A held wire can no longer be ripped up, so a new cell whose pin lies under an untouched M1 or M2
wire could not be reached. On ``gcd`` the route stood at one short between the rerouted net
``_054_`` and the held ``_163_`` on M2 for 40 passes. The round therefore reroutes every
untouched net with a shape on M1 or M2 over a pin of a new, moved or reshaped cell, 245 nets in
this run::

   ECO: 136 cells new, 0 moved, 72 resized (1 with other pin shapes), 0 removed
   ECO: 245 untouched nets have wires over the pins of changed cells
   ECO: 520 nets rerouted of 55490, 7 of them on ports (phy_rx_data[119], ...)
   ECO: 54807 nets held as special wiring in 36 s
   ECO: detailed route left 0 violations in 817 s, 54807 wires put back in 11 s
   ECO: 520 nets rerouted of 55490, 0 untouched nets with changed wires

We first freed a held net named in a marker and ran ``detailed_route`` again in the same
session. The second run did not read the design again (no ``Reading design`` line), still saw
the freed net as special and stopped on DRT-0218. The router keeps its own copy of the design
between runs in one session. Run 12's retry on DRT-1231 had relied on a second run seeing wires
destroyed after the first, so it is gone, and a stop on DRT-1231 now ends the round. Held pins
need no access point, so DRT-1231 can only come from the pins of rerouted nets.

For comparison, run 12's round was run on the same copy. Its first route stopped after pin
access on a pin of the untouched scan enable net ``net3766``. The retry in the same session then
stood at 327 markers (162 of them shorts) for its last 37 passes, and the round stopped. With the
wires held, that pin is on a held net and needs no access point::

   [ERROR DRT-1231] Pin u_core.tag_gen\[498\]_reg/SE does not have access point
   ECO: DRT-1231 on 1 nets (net3766), routing again
   ECO: detailed route left 327 violations in 1875 s

Trial on gcd
------------

The trial used the platform's ``gcd`` design, routed by the stock flow, with six cells upsized to
other pin shapes and six new buffers, on four threads.

.. list-table:: Round on gcd
   :header-rows: 1

   * - figure
     - router free
     - wires held
   * - nets rerouted
     - 23
     - 38 (15 over changed pins)
   * - untouched nets with other wires
     - 8 (``clk``, ``clknet_0_clk`` among them)
     - 0
   * - router markers at the end
     - 0
     - 0
   * - markers of ``drt::check_drc`` (5 on the routed design)
     - 5
     - 15, all corner spacing
   * - detailed route
     - 61 s
     - 25 s

The full-size run
-----------------

Repair resized 73 cells for setup (71 of them threshold swaps), added 1 buffer for slew and 135
hold buffers. The router cleared the rerouted nets in seven passes (1,537, 271, 123, 7, 2, 2 and
0 markers), after 4 min 53 s of pin access.

.. list-table:: Round on the test copy of run 15's routed database, flow's view after extraction
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup WNS at SS
     - -23.3 ps
     - +1.4 ps
   * - setup TNS at SS
     - -121.4 ps
     - 0
   * - hold at SS
     - +20.4 ps
     - +26.7 ps
   * - setup WNS at FF
     - +223.7 ps
     - +234.2 ps
   * - hold at FF
     - +2.0 ps
     - +8.6 ps
   * - slew misses at SS and FF
     - 0 and 0
     - 0 and 0
   * - cells
     - 59,049
     - 59,185
   * - nets rerouted
     -
     - 520 of 55,490
   * - untouched nets with other wires
     -
     - 0 of 54,970
   * - router markers
     - 0
     - 0
   * - corner spacing markers of ``drt::check_drc``
     - 50
     - 149
   * - other markers of ``drt::check_drc``
     - 275
     - 267

.. list-table:: Run time, four threads, beside other work
   :header-rows: 1

   * - step
     - time
   * - extraction of ``route.odb`` (``route_spef.tcl``)
     - 35 s
   * - holding 54,807 wires
     - 36 s
   * - detailed route, pin access included
     - 817 s
   * - putting the wires back
     - 11 s
   * - whole ECO session
     - 1,259 s (peak 11.5 GB)

What failed or was not checked
------------------------------

* The router does not keep corner spacing to special wiring. Its own count ended at 0, but the
  router's stand-alone check (``drt::check_drc``) finds 99 corner spacing markers in the ECO
  database that the routed database does not have, each between a rerouted net and a held one.
  On ``gcd`` there were 14 more. Its other markers went from 275 to 267. Whether signoff's deck flags these
  corners was not checked. Clearing them would take a second session that frees the held net of
  each pair and routes again.
* ``make eco-wires`` was seen to fail on the first full run (158 untouched nets changed) and to
  pass on the second. After the second run the proc that finds wires over the pins of changed
  cells lost an argument that was always 0 and was renamed (``wires_over_pins``). That version
  was run on ``gcd`` only, with the same figures as before.
* The cost is that the round reroutes more nets than it touched: 245 untouched nets over the
  pins of changed cells, against 275 nets that repair and legalization touched. A route stalled
  on a held wire was seen only on ``gcd``, and DRT-1231 did not occur with the wires held.
* The held nets' pins are disconnected from the timer during the route. The round extracts and
  reads the parasitics again after it, and its figures after the route come from that.
* ``final.tcl`` was not run on the ECO database, and signoff has not judged it.
