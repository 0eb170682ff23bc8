Run 06: global route and the always-on column
=============================================

Global routing (``make grt``, ``flow/lex_engine/global_route.tcl``) runs on the database of the
clock tree stage with signals on M2 to M7, the tree from M4 and the platform's 25% track
reduction. The stage stops, and detailed routing does not start, when
global routing leaves overflow or when setup or hold at global route is worse than -20 ps. No
run has passed it yet, so nothing has been routed in detail or streamed.

Every global route so far overflowed in the always-on column and nowhere else. The figures come
from ``global_route -allow_congestion`` in a side session, since the stage itself stops without a
database on overflow.

.. list-table::
   :header-rows: 1

   * - database
     - column's logic band
     - always-on cells
     - passes
     - total overflow
     - worst gcell (H)
   * - clock tree, floorplan of run 04
     - 16 um
     - spine down the middle
     - 5
     - 25,907
     - 13
   * - clock tree
     - 28 um
     - spine down the middle
     - 20
     - 71,508
     - 66
   * - placement
     - 28 um
     - spread over the band
     - 5
     - 46,086
     - 9
   * - placement, floorplan of run 04, no track reduction anywhere
     - 16 um
     - spine down the middle
     - 5
     - 4,930
     - 8
   * - the same, 15 passes
     - 16 um
     - spine down the middle
     - 15
     - 4,609
     - 7

Nearly all of it is horizontal (M2, M4 and M6), between x = 170 um and the memories, evenly up
the whole height. The nets in the congested gcells are mostly the interface between the engine
and the always-on registers::

   cfg[]            10,578 gcells     core_counters[]   7,223
   counters[]        5,426            u_iso.phy_tx_data[] 2,606
   script0/1_rdata   2,935            win_wdata, log_record, hold_record  about 4,000

The 599 configuration bits, the 384 counter bits before and after their clamps, the log records
and the memory data all cross the column from the fence to the memory pins, and the column is
127 um tall for about 2,000 such nets. Widening the logic band or spreading the always-on cells
over it only lengthens those horizontal runs, which is why both made it worse. Neither change
is kept: ``column_logic_min`` is back at 16 um and placement puts the column's cells down the
middle of the band as before.

The column needs more horizontal tracks than a 127 um edge gives on M2 to M7 at this traffic.
The cures, in the order we would try them, are: more of the interface on the fence's south side
(an always-on strip tall enough for the counters and their clamps, with the column keeping the
memories and the APB registers), a narrower interface in the RTL (the counters read through a
mux inside the engine rather than 384 wires, reported for ``lex_core``). The track reduction is a
lever but not a cure: without any, the overflow falls to a fifth and then stays there (4,930
after 5 passes, 4,609 after 15), and the detailed router would have to find the rest. A region adjustment over the column alone changed the overflow by
5% (24,524 with none there), which suggests that it was not applied as meant; the units of
``set_global_routing_region_adjustment`` are to be checked before it is used again.

The stage's own runs were stopped once the diagnosis was clear: each congestion pass took 20 s
at first and over a minute by the twentieth.

The stages after it are written but have not run on this design: ``make route``
(``detail_route.tcl``, which stops after 40 passes and fails on any marker left) and ``make
final`` (fill of every threshold flavour, supplies by domain, the final database, netlist and
DEF, then ``stream.sh`` with KLayout, the platform's layer map and ``GDS_ALLOW_EMPTY`` for the
SRAM abstracts). The fill, supply and streaming steps were tried once on a copy of the clock
tree database standing in for a routed one, and wrote a GDS with no missing cell but the three
SRAM masters. No signoff run has been made on a routed database, so signoff/pending has no rows
from one.
