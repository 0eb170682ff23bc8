Run 18: corner spacing after the held-wire ECO route
====================================================

The ECO round of run 17 holds every untouched wire as special wiring while the router works on
the nets that the round touched, and the router ends with no marker. The router's full check
(``drt::check_drc``) then found corner spacing markers between rerouted and held wires. Run 18
finds why and adds a routing step that leaves none, ``route_touched`` in ``eco/held_route.tcl``.
It was run by hand with ``openroad`` on four threads, beside other work, on the platform's ``gcd``
and on a copy of run 16's routed database with 60 threshold swaps. ``flow/lex_engine/eco.tcl``
is unchanged and does not call the new step. ``make eco``, ``make final`` and signoff were not
run.

Why the markers appear
----------------------

The first trial used ``gcd`` as the stock flow routes it, with six cells upsized to masters with
other pin shapes and six new buffers, and the routing section of ``eco.tcl``. The round rerouted
38 nets and held 399, and the router ended with no marker. The full check of the result, in a
separate session, found 15 corner spacing markers. One is the routed database's own, between
two untouched nets. Each of the other 14 is between a rerouted net and a held one, for example::

   violation type: Corner Spacing
           srcs: net:net36 net:net116
           bbox = (2.8670, 1.4400) - (2.8700, 1.4580) on Layer M2

The via pad of the rerouted ``net36`` ends at x = 2.870 um, and the held ``net116`` ends at
2.867 um on the next track, 18 nm below. The two corners are 18.2 nm apart, where M2 asks for
20 nm (``CORNERSPACING CONVEXCORNER WIDTH 0.0 SPACING 0.02``). All 14 have this form: a rerouted
line end 2 or 3 nm past a held line end on the next M2 or M3 track.

We then made the untouched wires special again on the same database, exactly as ``hold_wires``
does for the route, and ran the check once more. It found no marker at all, the routed
database's own included. The router checks its wires with the same checker, which does not
report corner spacing between a routed wire and special wiring. So the router cannot see these
corners while the wires are held, and they show only once the held wires are ordinary wires
again. The special wires themselves are right: at each marker the held net's special wire has
its corner exactly where its ordinary wire has it, on a via pad or a segment, so the width, end
style, patches and vias of the special wires are not the cause.

At full size the picture is the same. Of the 79 markers that the held route added, 74 are
corner spacing between one rerouted net and one untouched net (59 on M3, 15 on M2). In 71 of
them the rerouted line end is level with the held one or 2 to 3 nm from it. Note that level
ends are flagged too, with a marker of zero width.

The check must run in a separate session
----------------------------------------

In the routing session, ``drt::check_drc`` after the route found no marker on the ``gcd``
trial, where a separate session found 15. The command checks the router's copy of the design,
in which the held wires are still special. Run ahead of the route in the same session, it left
the router the check's copy of the design, from before the wires were held: the first pass
ended with 2,567 violations and the session crashed. Run 17's figures came from separate sessions and
stand.

The routing step
----------------

``route_touched {touched routed_odb report_prefix}`` takes the nets to route, whose wires are
destroyed and whose guides come from the incremental global route, and the routed database from
before the ECO. It

1. runs the full check on the routed database, in a separate ``openroad`` session;
2. holds every other signal wire, runs ``detailed_route`` as ``eco.tcl`` does, and puts the
   held wires back unchanged;
3. writes the result and runs the full check on it in a separate session;
4. extends each rerouted line end that forms one of the added corner markers across the gap
   and 1 nm past the other line end, along the layer's direction and as wide as the line end,
   as a patch in the rerouted net's wire;
5. checks again and stops with an error on any marker that the routed database does not have.

After the patch the two ends overlap by 1 nm and face each other at the minimum spacing of
18 nm, which is a parallel run and passes. No held wire is changed. A clean-up route could not
do this: a second ``detailed_route`` in the session does not read the design again (run 17),
and a route in a new session would still not see the corners. Extra spacing on the rerouted nets
would keep them off every track next to another shape, where only their line ends matter.

The full check also flags single nets. Run 16's routed database has 266 such markers, mostly
on M3 where two stacked vias of one net sit with their pads 2 to 8 nm apart and a segment of
the same net covers the gap. A rerouted net can show the same, and it cannot come from a held
wire, so the step lets a marker on a rerouted net alone pass where the routed database has one
of the same type on the same layer. Every other added marker fails.

Trials on gcd
-------------

The second trial upsized ten cells and added ten buffers further into the netlist.

.. list-table:: Held route on gcd, four threads
   :header-rows: 1

   * - figure
     - trial 1, ``eco.tcl``
     - trial 1, ``route_touched``
     - trial 2, ``eco.tcl``
     - trial 2, ``route_touched``
   * - nets rerouted
     - 38
     - 38
     - 61
     - 61
   * - untouched nets with other wires
     - 0
     - 0
     - 0
     - 0
   * - router markers
     - 0
     - 0
     - 0
     - 0
   * - full check markers added
     - 14
     - 0
     - 19
     - 0
   * - line ends extended
     -
     - 14
     -
     - 19
   * - detailed route
     - 19 s
     - 20 s
     - 19 s
     - 20 s
   * - routing step with the checks
     -
     - 24 s
     -
     - 24 s

With a bridge drawn between two held wires before the route, the step stopped as it should::

   Held route: 14 line ends extended, 7 markers added (0 of them on a rerouted net alone) in 23 s
   route_touched: the full check finds 7 markers that the routed database does not have: Short on
   M2 at (5.899, 3.977) net:_126_ net:_128_; ...

It also stopped when the check session could not read its database or could not start.

The full-size run
-----------------

The input was run 16's routed database with 60 threshold swaps, on the 40 shortest paths at FF
to SLVT and on two cells of each of the 12 longest paths at SS to RVT, which took setup at SS
from +14.5 to -8.0 ps. A swap keeps every shape, so the copy stays routed as it was. The round
ran with ``eco.tcl`` as it is, and then with a copy of ``eco.tcl`` whose routing section calls
``route_touched``. Both made the same repair and the same route::

   ECO: 92 cells new, 0 moved, 22 resized (0 with other pin shapes), 0 removed
   ECO: 167 untouched nets have wires over the pins of changed cells
   ECO: 351 nets rerouted of 55446, 0 of them on ports ()
   Held route: 54932 nets held, 351 to route
   Held route: 0 violations in 636 s, 54932 wires put back
   Held route: full check finds 79 markers that the routed database does not have
   Held route: 73 line ends extended, 5 markers added (5 of them on a rerouted net alone) in 1012 s
   ECO: 351 nets rerouted of 55446, 0 untouched nets with changed wires

.. list-table:: Round on the test copy of run 16's routed database, four threads
   :header-rows: 1

   * - figure
     - ``eco.tcl``
     - ``route_touched``
   * - nets rerouted
     - 351 of 55,446
     - 351 of 55,446
   * - untouched nets with other wires
     - 0 of 55,095
     - 0 of 55,095
   * - router markers
     - 0
     - 0
   * - full check markers (325 on the routed database)
     - 396
     - 322
   * - of them added: corner spacing between nets
     - 74
     - 0
   * - of them added: on a rerouted net alone
     - 5
     - 5
   * - line ends extended
     -
     - 73 (two markers at one line end)
   * - setup WNS at SS after the round
     - +1.2 ps
     - +1.2 ps
   * - hold at FF after the round
     - +8.6 ps
     - +8.6 ps
   * - detailed route
     - 704 s
     - 636 s
   * - routing step with its three checks
     -
     - 1,012 s
   * - whole ECO session
     - 1,117 s (peak 10.8 GB)
     - 1,321 s

The five markers on a rerouted net alone are at one pair of stacked vias of ``net3822`` on M3,
whose pads are 2 nm apart under an M3 segment of the same net::

   violation type: Metal Spacing
           srcs: net:net3822
           bbox = (185.5440, 15.4490) - (185.5620, 15.4510) on Layer M3

What failed or was not checked
------------------------------

* ``eco.tcl`` is release 1.0's and unchanged. The ECO of release 1.1 must call
  ``route_touched`` in place of its routing section, as the full-size run did with a copy.
* The 1 nm patches are judged by the router's full check only. Fill, the GDS and signoff's
  ``drc`` were not run on the result.
* The markers on single nets are let through by type and layer, not understood. On ``gcd``,
  a patch over the 8 nm gap between the stacked via pads of ``net124`` did not clear its
  marker, so the check flags that shape whatever metal covers the gap.
* Why the router leaves its line ends level with a held line end or 2 to 3 nm from it was not
  found.
* The step handles corner markers where the rerouted net has a shape with its corner on the
  marker. Any other added marker stops the round, and none other was seen apart from the
  single-net ones.
* The step took 1,012 s at full size, of which 636 s were the route, and most of the rest went
  to the three checks (93 to 121 s each) and the two database copies. A check session peaks at
  17.7 GB beside the routing session's 10.8 GB. With a second check of ours running beside it,
  one check session was killed by the kernel for lack of memory.
* The routed database's own markers (325 at full size, 5 on ``gcd``) stay, except those of the
  nets that were rerouted: 322 remain at full size and 1 on ``gcd``.
