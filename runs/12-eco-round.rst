Run 12: the incremental ECO round on the routed database
========================================================

The ECO round (``flow/lex_engine/eco.tcl``) was run on the routed database of run 09, which
misses setup by 14.4 ps at SS and has 59 slew misses at SS. It now routes only the nets that
repair changed and finishes with no routing violation. It still moves the wires of 1,016 nets
that it did not touch, so ``make eco-wires`` fails on it. The stages were run by hand with
``openroad`` in a build folder of their own (``route_spef.tcl``, then ``eco.tcl``), on four
threads. ``make eco`` and ``make final`` were not run, and signoff was not run on the result.

Why the router broke on pwdata[0]
---------------------------------

The first incremental round extracted the routed database inside its own session and then
routed only the changed nets. Extraction rewrites every wire of the database in memory into
its own order. In a side session on this database, ``extract_parasitics`` alone changed the
encoded wire of 57,358 of the 57,521 signal nets, and the wire of ``pwdata[0]`` went from 50
entries to 20. The detailed router then reads every untouched net from those rewritten wires.

We ran the new round once with the extraction still in its session, and it failed the same way.
Its first pass ended with 3.3 million markers, the connectivity check found 13,266 nets open,
and the router died on a port net, as it had on ``pwdata[0]``::

   Completing 100% with 3313922 violations.
   Error2: bp.y() >= ep.y()( 181701 8757 ) ( 181701 8757 )
   Error: net4922 3 pin not visited #guides = 37
   Error: checkConnectivity break, net phy_rx_data[124]
   rc=139

Repair had not touched ``phy_rx_data[124]`` or ``pwdata[0]``. The only port net whose pins
changed was ``phy_rx_data[246]``, where hold repair put a buffer at the port. So the break lies
in the wires that the round kept, not in the nets that it touched. The first script is not in
the history and its crash was on the database of run 08, so the cause of that crash is
inferred from this reproduction and the identical symptom.

The fix is to extract in a session of its own. ``route_spef.tcl`` loads ``route.odb``, extracts
it and writes ``route.spef``, and nothing else leaves that session. ``eco.tcl`` then reads that
SPEF for the slow and the fast corner (``read_spef -corner``). Its figures before repair equal
those of the in-session extraction to the tenth of a picosecond. ``eco.odb`` is written before
the round extracts again for its closing report. This also gives the round's output the
router's own wires and patches. The earlier version, when it found nothing to repair, saved
``eco.odb`` after its extraction.

The round
---------

``global_route -start_incremental`` comes ahead of repair, so that the global router follows
every change. Repair works on the extracted wires with the margins of ``setup_layout.tcl``
(slew 20%, setup 10 ps, hold 10 ps, SRAM inputs 25 ps). It resized 17 cells and added 87
buffers for slew, resized 24 cells for setup (22 of them threshold swaps) and added 123 hold
buffers. Of the new cells, 174 joined the fence. Every cell that kept its place and master was
LOCKED during ``detailed_placement``, which moved 49 cells by at most 10.6 um.

Wires were destroyed on the nets that were new, on the nets whose pins changed, and on every net
of a new or moved cell or of a resized cell whose pin or obstruction shapes differ on the metal
and cut layers. A threshold swap keeps the layout, so 21 of the 31 resized cells kept their
nets' wires::

   ECO: 210 cells new, 9 moved, 31 resized (10 with other pin shapes), 0 removed
   ECO: 428 nets rerouted of 57731, 1 of them on ports (phy_rx_data[246])

``global_route -end_incremental`` routed those nets, and ``detailed_route`` cleared them in
nine passes (3,598, 514, 361, 139, 58, 57, 57, 10 and 0 markers). No pin lost its access
(DRT-1231).

.. list-table:: Round on the routed database of run 09, flow's view after extraction
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup WNS at SS
     - -14.4 ps
     - +15.1 ps
   * - setup TNS at SS
     - -14.4 ps
     - 0
   * - hold at SS
     - +26.4 ps
     - +28.3 ps
   * - setup WNS at FF
     - +241.4 ps
     - +242.1 ps
   * - hold at FF
     - +1.8 ps
     - +7.9 ps
   * - slew misses at SS
     - 59
     - 39
   * - slew misses at FF
     - 4
     - 6
   * - cells
     - 61,201
     - 61,411
   * - routing markers
     - 0
     - 0
   * - untouched nets with other wires
     -
     - 1,016 of 57,303

.. list-table:: Run time, four threads, beside other work
   :header-rows: 1

   * - step
     - time
   * - extraction of ``route.odb`` (``route_spef.tcl``)
     - 24 s
   * - loading, SPEF and the reports before
     - about 1 min
   * - repair, legalization and the incremental global route
     - about 3 min
   * - detailed route, pin access included
     - 2,097 s
   * - saving, checksums, extraction and the reports after
     - about 1.5 min
   * - whole ECO session
     - 40 min

What failed or was not checked
------------------------------

* The router moved the wires of 1,016 nets that the round did not touch, among them the
  always-on clock trunk ``clk_link_regs`` and two leaves of the engine's tree. It rips up the
  neighbours of the new wires to clear the shorts and spacing markers of its first pass. The
  round compares a checksum of each untouched net's encoded wire before and after, writes the
  count to ``reports/eco_wires.rpt``, and ``make eco-wires`` (run by ``make signoff``) fails on
  any change. Holding those wires would need them fixed during the route, for instance as
  special wiring, which was not tried.
* Slew: 39 pins remain over 320 ps at SS and 6 at FF, up from 4 at FF. Repair sees the old nets
  on extracted parasitics but its own new nets with no wire (EST-0027). Buffers that it placed on
  long nets therefore come out slow once routed (``load_slew5664/A`` 624 ps at SS). Some nets of
  weak scan flop outputs were not repaired at all, for example ``u_csr.count[12]_reg/QN``
  (478 ps), and we have not found why. Slew repair on global-route estimates ahead of the
  timing repair on the SPEF is the next thing to try.
* The checksum comparison was seen to flag exactly the one net whose wire a side session had
  destroyed, and none on an unchanged database. It also flagged the 57,358 wires that extraction
  rewrote. ``make eco-wires`` was seen to fail on a count of 1,016 and on a missing count or
  report. The slew count by corner was seen to stop the round when its report lost its lines.
* The committed ``eco.tcl`` differs from the one that ran in three places, and none has run.
  Its electrical repair frees ``test_mode`` and ``scan_en`` as the stages before it do
  (``repair_design_test_pins_free``).
  It writes ``reports/eco_wires.rpt`` and goes on, where the run stopped with an error on the
  changed wires after all its reports were written. It also passes the router's marker file
  by its path: in the run, the file went to the working folder under the literal name
  ``$markers`` (empty, as the route ended with no marker).
* The retry on DRT-1231 did not occur and is untested.
* ``final.tcl`` (fill and GDS) was not run on ``eco.odb``, and signoff has not judged it.
