Run 24: the router's full check at its tile margins
====================================================

The router's full check (``drt::check_drc`` in a session of its own, as ``eco/held_route.tcl``
runs it) found 325 markers on release 1.0's routed database, 266 of them on one net alone and
mostly at stacked vias, although the detailed route had ended with none. On release 1.1 it found
four more, all on one rerouted net. Run 24 finds why and changes the check. It was run by hand
with ``openroad`` on four threads, on run 22's databases (read only) and on scratch copies in
the build folder. No make target of the flow and no signoff check was run.

Not the session
---------------

The check session reads the same technology LEF (``asap7_tech_1x_201209.lef``, 30 layers, 9
vias), the same cell and macro LEFs in the same order, and the database carries the routing
layers of ``set_routing_layers`` (M2 to M7 for signals, M4 to M7 for clocks). Set up exactly as
the detailed-route session was (``detail_route.tcl``: its setup files, six threads,
``set_routing_layers -signal M2-M7``), the check still finds the same 325 markers on release
1.0's ``route.odb`` as with the check's own setup at four threads.

Tile margins
------------

The layout has no fault at these markers. A typical one::

   violation type: Metal Spacing
           srcs: net:net5051
           bbox = (17.9280, 114.9530) - (17.9460, 114.9550) on Layer M3

``net5051`` has a VIA23 at (17.937, 114.939) and a VIA34 at (17.937, 114.972), and their M3 pads
end at y = 114.953 and start at 114.955. The M3 wire between the two vias (17.928 to 17.946 by
114.930 to 114.981) covers the 2 nm gap, so the net's M3 is one rectangle and no rule of M3 is
broken. The check reports the gap as if that wire were not there, with four end-of-line
keepout markers at the same place.

The check works in tiles of 7 gcells (3.99 um), and each tile loads the shapes within 2 um of
it. A via whose pad on the next layer reaches into that margin is loaded whole, with its pad on
the layer of the marker, while the wire between the two vias stops a few nm short of the margin
and is not loaded. That tile then sees the gap, and it reports markers in its margin as well
as in its own area. Here the tile from x = 19.95 um loads shapes from x = 17.95 um. The VIA34's
M4 pad ends at 17.957 and the VIA23's M2 pad at 17.951, but the M3 wire ends at 17.946.

Three experiments show it:

* ``drt::check_drc -box`` runs only the tiles that lie within 0.5 um of the box. On release
  1.0's ``route.odb`` it reports the ``net5051`` markers only when the box reaches x = 19.450
  um, 0.5 um short of the next tile, which starts at 19.95 um. Any box that stops at 19.448 um
  reports none, whatever its left edge. For ``net3775`` on M2 the edge is y = 91.270 um, at the
  same place before its next tile row.
* The wire of ``net5051`` at these coordinates (the two vias, the M3 wire between them and
  the M2 and M4 stubs) was drawn alone in an empty 25.92 by 120.96 um block with the same
  gcell grid. The check reports the same five markers there as on the database, a metal
  spacing and four end-of-line keepouts, besides a min-area marker on the far VIA23, which the
  cut stub really has. Moved by one M3 track to the left, or with the gcell grid moved by half
  a tile, only the min-area marker is left. Moved one track to the right, the pads cross the
  margin of the tile to the left, which ends at x = 17.960 um, and the five markers come back.
* Every one of the 325 markers lies within 40 nm of such a margin (252 within 10 nm). Of 249
  windows of 1 um around the markers, 86 were checked again alone (152 markers, 150 of them on
  one net) before the run was stopped, and none of them reported its marker.

The 59 markers between two nets lie at the margins as well. The one looked at, a corner
spacing on M2 between ``net3042`` and ``net4074`` at (69.935, 89.766) um, is a VIA23 pad of
``net4074`` whose M2 wire ends 4 nm short of the margin at y = 89.770 um, so that the pad's
corner faces a pad of ``net3042`` 8 nm away. The four markers of release 1.1 are at
``_46195_``, two VIA34 on M4 at y = 101.724 um whose M4 wire is 4 nm short of the margin at
101.740 um::

   violation type: Lef58SpacingEndOfLine
           srcs: net:_46195_
           bbox = (199.1810, 101.7120) - (199.2130, 101.7360) on Layer M4

The detailed router checks its wires in workers of its own and ended with none of these. How
its workers treat their margins was not looked at.

The check now
-------------

``full_check_markers`` runs the check twice in its session, the second time with the gcell
grid of the session's copy moved by half a tile (1.995 um), so that every margin of the second
run lies about 2 um from one of the first. A marker counts only if both runs report it. The
first run alone is the check as it was: it wrote the same report as run 22's check of release
1.0's final database, byte for byte. The session takes about 190 s instead of 100 s and peaks
at 18.8 GB instead of 17.6 GB, since the design is read once. A marker on a rerouted net alone
no longer passes by its type and layer. ``make eco-full-check LEX_CHECK_ODB=...`` runs the same
check on one database and fails on any marker.

.. list-table:: Markers of the router's full check, four threads
   :header-rows: 1

   * - database
     - before (one tiling)
     - second tiling
     - after (both)
   * - release 1.0 ``route.odb``
     - 325 (266 on one net)
     - 770
     - 0
   * - release 1.0 ``final.odb``
     - 325
     - 770
     - 0
   * - release 1.1 ``route.odb``
     - 312 (4 of them added, on ``_46195_``)
     - 770
     - 0
   * - release 1.1 ``final.odb``
     - 312
     - 770
     - 0
   * - release 1.1 routed with both tilings (scratch, below)
     - 314
     - 770
     - 0
   * - release 1.0 ``route.odb`` with two line ends moved 10 nm from another net (scratch)
     - 333
     - 778
     - 8

The check still finds a real fault. On a scratch copy of release 1.0's ``route.odb``, an M2
shape was added to ``net7726`` and one to ``_07819_``, each ending 10 nm from the line end of
another net on its track (``_03031_`` at (46.669, 47.097) um and ``net423`` at (137.659,
11.691) um, the second right on a margin of the first tiling). Both are kept, with a metal
spacing and three end-of-line keepout markers each, and ``make eco-full-check`` fails::

   violation type: Metal Spacing
           srcs: net:_03031_ net:net7726
           bbox = (46.6590, 47.0880) - (46.6690, 47.1060) on Layer M2

Release 1.1
-----------

Release 1.1's routing rounds were decided by the check in one tiling. Run again with both
tilings on run 22's input to round 1, round 1 extended 124 line ends, as run 22's did, then
found no marker added and ended. Run 22 had sent four nets to round 2 for two corner markers (between
``net645`` and ``net653`` on M2, ``_41960_`` and ``_43810_`` on M3), each 14 nm from a margin,
which the second tiling does not report::

   Held route: full check finds 125 markers that the routed database does not have
   Held route: 124 line ends extended, 0 markers added in 840 s
   ECO route: 437 nets rerouted in 2 rounds, 43 removed with swept gates, 0 untouched nets with changed wires

So the corrected check would change release 1.1's database. ``eco/route_patch.tcl``, which
builds release 1.1, sets ``full_check_tilings`` to 1 and keeps the check and the pass rule with
which the release was routed. With that setting, rounds 1 and 2 run again at four threads on
run 22's input to round 1 repeated run 22's lines and wrote ``patch_round2.odb``, ``route.odb``
and the check reports byte-identical to run 22's::

   ECO route: round 2 routed 4 nets, 6 line ends extended
   ECO route: 437 nets rerouted in 3 rounds, 43 removed with swept gates, 0 untouched nets with changed wires

Every other caller of ``route_touched`` gets both tilings, release 1.2's rounds among them.
Release 1.1 keeps its line-end patches and the second round, which the corrected check finds
clean as well (0 markers on its ``route.odb``).

What was not checked
--------------------

* The tile size, the 2 um margin and the 0.5 um of each tile's own area are read from the
  checker's behaviour (the box edges above), not from its source, which is not installed.
* Round 0 of release 1.1 stops at the router's markers before any full check, and was not run
  again. ``make eco-patch`` and ``make signoff`` were not run with the changed scripts.
* The repair round (``eco/round.tcl``) uses both tilings. On release 1.1 it had nothing to
  repair and never called the route, so its database does not depend on it.
* One experiment, the check in the detailed-route session's setup, ran at that session's six
  threads.
* Fill, the GDS and signoff's ``drc`` were not run on the scratch databases. Release 1.1 as
  routed with both tilings exists only in the build folder. Whether its 124 line ends are the
  same ones as run 22's was not compared.
