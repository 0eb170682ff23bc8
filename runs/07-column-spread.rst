Run 07: the always-on column spread, and global route without overflow
=======================================================================

Run 06 found global routing overflowing in the always-on column and put it down to the
interface crossing into the column. A side session on the clock tree database of run 06
(``global_route -allow_congestion``, two extra passes, the congestion report binned by
position) showed otherwise. Of 27,952 overflow, 26,968 lay between x = 185 and 195 um, the
middle of the column's logic band, evenly up its height, and the nets in those gcells were
mostly the unnamed nets of the register file's own logic (the read multiplexer and the write
enables), not the named interface nets::

   column cells (clock tree database of run 06)
   u_csr    7,579 cells   996 um2      u_aomem  1,896 cells  255 um2
   u_iso      507 cells    44 um2      u_pwr      240 cells   38 um2
   buffers  2,532 cells   172 um2      nets crossing the fence edge: 1,341

The cause was the placement step, not the RTL. Placement held the always-on cells fixed while
the engine was placed, at positions that the flow chose: for the column, every cell on one
vertical line down the middle of the band, in the order of the initial placement's y.
Legalization then packed about 1,500 um2 of cells into a spine about 8 um wide, at nearly full
density, and the register file's logic could not be wired inside it. Widening the band in run 06
changed nothing for the same reason: the spine stayed as narrow.

Changes (``flow/lex_engine/place.tcl``, ``setup.tcl``):

* The column's cells are spread in two dimensions: sorted by their initial y into slabs of
  2.16 um (eight rows), each slab taking its share of the cell area, and within a slab sorted by
  their initial x and spread across the band's width. Neighbours in the initial placement stay
  neighbours.
* The band is 28 um wide (``column_logic_min``), so that the cells fill about 45% of it. The
  column is 48.76 um wide and the fence 168.10 x 127.44 um; the core and die are unchanged.
  The fence's own fill goes from 40% to 45% of its free rows.

The slab height was tried at one row (0.27 um) as well, in a run of its own: it gave 520 overflow
at placement against 208 with 2.16 um, so 2.16 um stays.

.. list-table:: Global route congestion, two extra passes, signals on M2 to M7 at 25% reduction
   :header-rows: 1

   * - database
     - total overflow
     - worst gcell (H)
   * - clock tree of run 06 (spine, 16 um band)
     - 27,952
     - 15
   * - placement, slabs of 2.16 um, 28 um band
     - 208
     - 3
   * - placement, slabs of one row, 28 um band
     - 520
     - 6
   * - clock tree, slabs of 2.16 um, 28 um band
     - 251
     - 3

The global route stage itself (15 passes) then finished with no overflow, and detailed routing
could start. Timing in ``func`` from the flow's reports (SS and FF loaded together):

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - cells
     - utilization
   * - placement
     - 0.0
     - 0.0
     -
     - 56,218
     - 53.3%
   * - clock tree and repair
     - +5.8
     - 0
     - -2.7
     - 60,569
     - 54.9%
   * - global route, before repair
     - -23.4
     - -958.7
     -
     -
     -
   * - global route, after repair
     - +6.1
     - 0
     - +7.0
     - 61,151
     - 55.1%

Clock tree on the new placement
-------------------------------

The tree of run 05's settings (clusters up to 40 um across) gave, by ``make clock-report``:
72 ps of skew behind ``u_core_icg`` at SS (34 ps in run 05), and a clock-pin slew of 61.4 ps at
TT at ``u_pwr.u_forced_link_sync.sync_first_reg``, over the 60 ps limit. The slew came from an
always-on leaf net of 16 registers spread over 100 um of the column's height: the tree builder
does not hold the few always-on ``clk_link`` registers to the cluster diameter. Two changes
followed, each judged at the clock tree stage:

* Clusters of at most 30 um: skew behind ``u_core_icg`` 42 ps at SS, 37 at TT, 34 at FF.
* After the tree, each leaf net whose sinks spread over more than 40 um gets a twin of its leaf
  buffer on the same parent net, and the sinks are halved along their longer side, each half
  with its buffer at its centre (``split_long_leaves`` in ``flow/lib/tree.tcl``). Four buffers
  were added; the worst clock-pin slew at TT fell to 56.5 ps at ``u_csr.cfg[518]_reg``.

The PHY port registers stay 21 to 34 ps from their mean (34 ps at FF). The outlier at every
corner is ``u_pwr.closed_ordered_reg``, the ordered clamp flop in the always-on column, which
starts the clamp enable path to the TX pins. Its branch runs on long column wires and tracks the
corners differently from the engine's branch (21 ps early at SS, 34 ps late at FF), so moving it
along its own branch cannot bring it within 30 ps at both. Whether signoff's bound here is 30 ps
or 5% of the period (50 ps) is settled by its own run on the routed database.
