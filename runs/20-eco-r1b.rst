Run 20: the R1b ECO on release 1.0, stage by stage
==================================================

Run 20 built release 1.1 for the first time, in a development build folder that held a copy of
run 19's release 1.0 build. The ECO stages ran by hand while their scripts were written: the
patched copy and its synthesis by make, the cone copy by ``eco/patch.tcl``, routing round 0 by
make with the first version of ``eco/route_patch.tcl``, rounds 1 to 4 by hand with the version
that frees the nets of the full check's markers, then extraction, the repair round, fill, GDS
and the hand-off views by their scripts, and ``signoff run signoff/lex_engine_eco.toml``. It
decided the routing rounds and the ECO's sign-off configuration. The run of record is run 21.

The failing case first
----------------------

The bench of release 1.1 (``eco/tb.patch``) cuts the counter snapshot, the log clear, the window
and ``LOG_PTR`` accesses and the power requests with ``link_rst_n``, ``presetn``, both, and a
sudden ``pwr_good`` loss, each at its minimum length in each pclk cycle of the transfer, in
mid-traffic, with an APB access in the first cycle after the release (473 cases in the
``reset_edges``, ``resets`` and ``power`` runs). ``make eco-erratum`` runs it on release 1.0's
RTL, where 47 snapshot cases fail, among them::

   FAIL counter snapshot, link_rst_n in pclk cycle W+2: snap_busy read 0 at W+5, but it stays 1
   through C + 3, which is W+6 at the earliest (edge:snap_busy 5:0); snap_error clear at the fall
   of snap_busy (W+5) but COUNT is not a snapshot of the run: LINK_UPS 0, expected 1; UP_CYCLES 0,
   expected 40 to 190; TX_FRAMES 0, the partner saw 36 to 51
   eco-erratum: 47 counter snapshot cases fail on release 1.0, as the erratum says

On the patched copy all 16 bench items pass (``signoff run --only lock,design,bench``). The first
version of the patch, which watched ``domain_on`` only after the copy, was changed after the
review of its specification (design review, Review of the snapshot fix, S1 and S10) before any
layout was made from it.

The patch
---------

``eco/cones.py`` compared the two synthesized netlists register by register: 8,106 registers, of
which 3,650 differed in structure (synthesis renames and remaps the other blocks' gates when one
block changes), 3,628 of them proved equal by SAT. Three registers are new and 13 have a new
next-state function, all in ``u_csr``. Their cones need 63 new cells, and 43 old gates are left
without a load::

   cones: 60 cells to add, 14 database nets reused
   ECO patch: 3 registers new, 12 changed, 63 cells added, 43 removed, 76505 fill cells removed, 430 nets to route, 127 s

The new flops join always-on pclk chain 23, which grows from 588 to 591 flops. The 430 nets to
route are the 112 whose pins changed and 318 whose M1 or M2 wires lie over a pin of those.

Routing rounds
--------------

Round 0 left 22 router markers after 15 passes: shorts and spacing between rerouted high-fanout
nets (the scan enable and APB decode buffers, up to 114 pins) and held wires that they could not
move past. The round then hands the nets named in the markers, held ones too, to a new session.
Later rounds found what the router cannot see while the other wires are special: corner spacing
between a net of an earlier round and a held one. ``route_touched`` extends those line ends, and
frees the nets of the rest:

.. list-table:: Routing rounds of run 20
   :header-rows: 1

   * - round
     - nets routed
     - router markers
     - full-check markers added / line ends extended / left
   * - 0
     - 430
     - 22 (stopped after 15 passes)
     -
   * - 1
     - 13
     - 0
     - 131 / 121 / 5 (4 more on one net alone, allowed)
   * - 2
     - 10
     - 0
     - 23 / 13 / 6
   * - 3
     - 10
     - 0
     - 23 / 18 / 1
   * - 4
     - 2
     - 0
     - 6 / 2 / 0

::

   ECO route: 437 nets rerouted in 5 rounds, 43 removed with swept gates, 0 untouched nets with changed wires

The four markers left on one rerouted net alone are of the types and layers that the router's
full check also finds on release 1.0's routed database (266 there, most at stacked vias), and
signoff's ``drc`` judges the GDS.

The repair round found nothing to repair on the extracted wires::

   ECO: before at SS: setup WNS 14.5 ps, TNS 0.0 ps, hold 26.5 ps, 0 slew misses
   ECO: before at FF: setup WNS 246.6 ps, TNS 0.0 ps, hold 2.5 ps, 0 slew misses
   ECO: nothing to repair, the routed database goes on unchanged

Sign-off of the development build
---------------------------------

``signoff run`` on the ECO's configuration found the committed Liberty files different from the
ones built from the ECO's database (``pready`` clock to output 19.2 ps faster and ``paddr[4]``
setup 27.9 ps longer at SS, APB and scan ports only), so release 1.1's Liberty files were
committed and release 1.0's configuration compares only the views that the ECO kept. ``frozen``
passed with the 43 swept gates and the three new registers excepted.
