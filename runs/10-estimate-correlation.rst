Run 10: global-route estimate against the extraction
====================================================

Database: run 09's routed database (flow of commit 56ccf1a). In run 09 setup moved from +21.1 ps
at global route to -14.4 ps on the extracted layout, and 59 pins ended over the 320 ps slew
limit at SS, so we compared the two sets of parasitics net by net to see which of the flow's
wire figures to trust.

``make rc-correlation`` (``flow/lex_engine/rc_correlation.tcl`` and ``rc_correlation.py``, three
threads) loads the routed database with the SS and FF Liberty and the ``func`` constraints, as
the global route stage does. It estimates parasitics from the route guides that the database
keeps, first with the platform's wire RC and then with the project's, and then extracts the
wires with the flow's own extraction. That extraction is identical to the one the ECO round
wrote, which gave signoff's -14.4 ps, and the estimate with the platform's figures gives the
global route stage's own result (WNS +21.13 ps, ``u_csr.g6188/A`` at 570.9 ps). Detailed
routing changed no cell (``grt.v`` and ``route.v`` are identical). All figures are at SS.

Where the estimate and the extraction part
------------------------------------------

The detailed router follows the guides closely. The routed wires are 2.5% longer than the
guides in all, and on nets of more than 20 um of guide the routed length is within 2% of the
guide at the median and 7.6% at the 90th percentile. Some M2 guide moves to M4 in detailed
routing:

.. list-table::
   :header-rows: 1

   * - layer
     - guide (um)
     - routed (um)
     - routed / guide
   * - M2
     - 142,070
     - 119,757
     - 0.84
   * - M3
     - 188,410
     - 194,499
     - 1.03
   * - M4
     - 121,968
     - 145,651
     - 1.19
   * - M5 to M7
     - 154,923
     - 162,600
     - 1.05

The layer RC is the larger error. Fitted over the 21,794 signal nets with at least 5 um of guide,
per um of guide, the extraction has 8 to 12% more capacitance than the platform's figures on M3
to M5 and 31% more on M7, which runs under the dense M8 grid. It has 6% less on M2 and M6. On
nets of 20 to 100 um the platform's estimate reads the wire capacitance 7 to 9% low. Nets under
5 um of guide (35,056 nets) come out 52% high, mostly from the access wire that the estimate
adds at each pin, but they carry little capacitance.

The rest is scatter from net to net that no layer figure can follow. Long bus and broadcast
wires with neighbours along their whole length extract far above the layer average. For example
``u_core.req_line[10]`` runs 78 um on M5 and M6 exactly along its guide and extracts 20.2 fF
against 13.9 fF estimated, so its load pin sees 330 ps against 231 ps. On the worst setup path
(``u_core.u_chk.check_gen[3]_reg`` to ``close_seen_reg``) the tag generation broadcast nets
extract 15 to 23% above the estimate, for example ``_14256_`` at 17.35 fF against 14.06 fF with
routed and guide lengths within 4%.

The slew misses are mostly not an estimate error. Of the 60 cell pins over 320 ps in the
extraction, 47 were already over in the global route stage's final estimate. Three of them are
the clock gates' ``SE`` pins on the buffered ``test_mode`` net, over the limit before repair
and two of them since the clock tree stage. Repair leaves that net alone, probably because
``test_mode`` is held constant by case analysis in every mode. The other 44
appeared after repair, in the incremental global route that follows it. ``u_csr.g6188/A`` was not
among the 444 pins over the limit before repair, but afterwards its net ``_40139_`` has 204 um
of guide for four pins within 25 um of each other, down through the south strip and back. The
stage repairs nothing after that route and its gate checks only setup and hold. Only 13 pins are
new in the extraction, mostly on long wires like ``u_core.req_line[10]``.

Correction
----------

``flow/lib/wire_rc.tcl`` now replaces the platform's ``setRC.tcl`` wherever the flow reads its
constraints. Each routing layer keeps the platform's figure scaled by the ratio of extracted to
estimated capacitance and resistance per um of guide in the fit above. The via resistances and
the placement wire figures stay as the platform has them. Note that the clock tree stage takes
its clock wire from M5 (``set_wire_rc -clock -layer M5``), so its clock estimate now has 8%
more capacitance.

.. list-table:: Layer RC per um (capacitance in fF, resistance in ohm)
   :header-rows: 1

   * - layer
     - platform C
     - extracted / estimated C
     - new C
     - platform R
     - extracted / estimated R
     - new R
   * - M2
     - 0.1845
     - 0.941
     - 0.1736
     - 46.2
     - 0.830
     - 38.4
   * - M3
     - 0.1540
     - 1.123
     - 0.1729
     - 36.3
     - 1.039
     - 37.7
   * - M4
     - 0.1894
     - 1.096
     - 0.2076
     - 20.3
     - 1.047
     - 21.3
   * - M5
     - 0.1716
     - 1.082
     - 0.1857
     - 19.3
     - 1.003
     - 19.4
   * - M6
     - 0.1761
     - 0.936
     - 0.1649
     - 11.9
     - 0.935
     - 11.1
   * - M7
     - 0.1470
     - 1.310
     - 0.1925
     - 12.5
     - 0.984
     - 12.3

Refitted with the new figures, every layer's capacitance and resistance per um of guide is
within 1% and 4% of the extraction. On the same database:

.. list-table::
   :header-rows: 1

   * - figure
     - platform RC
     - project RC
     - extracted
   * - WNS (ps)
     - +21.13
     - +5.95
     - -14.41
   * - slack at ``u_core.u_chk.close_seen_reg/D`` (ps)
     - +28.70
     - +11.98
     - -14.41
   * - worst 50 endpoints, estimated minus extracted slack, mean (ps)
     - +1.35
     - -14.95
     -
   * - the same, range (ps)
     - -12.9 to +43.2
     - -25.0 to +26.4
     -
   * - the same, data path delay, mean (ps)
     - -22.3
     - -7.3
     -
   * - total wire capacitance (pF)
     - 115.58 (-2.6%)
     - 120.71 (+1.7%)
     - 118.66
   * - wire capacitance of nets of 20 to 50, 50 to 100, over 100 um
     - -8.5%, -7.1%, -4.6%
     - -3.6%, -1.8%, +1.4%
     -
   * - slew at the worst 100 pins, estimated over extracted, mean
     - -4.3%
     - +0.5%
     -
   * - the same, range
     - -32.0% to +13.3%
     - -32.8% to +21.2%
     -
   * - pins over 320 ps
     - 60
     - 71
     - 60

With the project's figures the estimate gets the capacitance right in bulk and on long nets, and
the data paths of the worst 50 endpoints lose their 22 ps of optimism. But the spread from
endpoint to endpoint stays about 50 ps wide. On average the estimate is now 15 ps pessimistic
(the broadcast from ``u_core.req_valid_reg`` to the ``tag_gen`` registers), while the
``check_gen`` broadcast stays up to 26 ps optimistic. So the estimate predicts totals within 2%
and the mean slew within 1%, but a single endpoint's setup only within about 26 ps and a single
pin's slew only within about 33%.

Margins for repair at global route
----------------------------------

On the project's estimate, repair should keep a setup margin of 30 ps (the worst optimism of 26.4
ps among the worst 50 endpoints) and a slew margin of 35% (the worst pin reads 32.8% low). The
flow still repairs with 20 ps and 25%. With 25% the project's estimate would have missed three
of the extraction's slew misses, all on ``u_core.req_line[10]``, and with 35% none. The wider
margins have a price. At 35% the project's estimate puts 1,898 pins over the repair target,
against 143 at 25% on the platform's estimate, so the repair will add many buffers in the
crowded always-on column. The slew misses of run 09 also need the stage to repair again after
the incremental global route, and the ``test_mode`` net needs buffering of its own. Neither is
a matter of wire RC.

``rc_correlation.py`` fails when the project's estimate leaves the bounds above: total wire
capacitance within 3%, nets over 20 um within 5%, no endpoint of the worst 50 more than 30 ps
optimistic and no pin of the worst 100 more than 35% low. It passes on this database. Given the
platform's estimate in place of the project's, it failed (nets of 20 to 50 um -8.5%, setup 43.2
ps optimistic), and with a missing dump it stops.

Not checked
-----------

* The figures are fitted and judged on the same database. No run has yet placed and routed with
  them, so their effect on the clock tree, on repair and on the next routed database is unknown.
* Only SS and FF are loaded, as in the flow. TT, hold and the ``scan_shift`` and ``domain_off``
  modes were not compared.
* The estimate from the stored guides warned of at least 1,000 pins without a route segment
  (EST-0026, the message limit), mostly scan enable pins. Its WNS and worst slew still match the
  global route stage's own report.
