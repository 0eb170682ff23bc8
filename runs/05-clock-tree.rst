Run 05: clock tree, clamp enable tree and repair
================================================

The tree is built by ``make cts`` (``flow/lex_engine/clock.tcl``) on the placed database, with
the slow (SS) and fast (FF) corners loaded together. ``u_core_icg`` is moved into the south
strip beside the ``clk_link`` pin, so the engine's tree starts at the root and enters the fence
from the south. TritonCTS then builds one tree for each clock net: the always-on ``clk_link``
registers in the east column, the engine behind ``u_core_icg`` with its two inner gates, and
``pclk``. Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``). The eleven SRAM
clock pins are taken off before the tree. Each macro then gets a buffer of its own, driven from
the net above the nearest leaf buffer of its tree, so it is clocked with the registers around
it. After the tree the SDC is read again with ``::clock_tree_built`` at 1, which moves the port
budgets to the mean arrival, and ``scan_en`` is left free so that shift paths get hold repair
too.

As built, the ``clk_link`` pin drives a BUFx16f root at (100.4, 6.5) um in the south strip,
which clocks ``u_core_icg`` beside it at (99.9, 6.8), and a delay buffer that the builder added
to balance the two branches. That one feeds the always-on branch, whose top buffer stands in the
east column at (193.7, 66.4). The engine's tree starts at (99.9, 66.7) inside the fence, and
all 421 buffers, gates and dummy loads below ``u_core_icg`` are in the fence group. ``pclk``
has its own tree from (193.7, 84.0) in the column.

The forced clamp enable had a chain of 31 repair buffers from placement. These are removed and
the 719 clamp inputs get a tree of BUFx4 in groups of 24, ordered along the strip and up the
column (32 buffers in two levels).

Three attempts were needed, all on the floorplan of run 04.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - hold buffers
     - worst clock-pin slew, TT
     - skew behind ``u_core_icg``, SS
     - port registers from their mean, FF
   * - a
     - SRAM clock pins on the nearest leaf net, 40 ps hold margin at SRAMs
     - 5,274
     - 284 ps
     - 205 ps
     - 105 ps
   * - b
     - each SRAM on its own buffer, 25 ps margin
     - 1,685
     - 102 ps
     - 77 ps
     - 76 ps
   * - c
     - every cell below ``u_core_icg`` joins the fence
     - 3,119
     - 46 ps
     - 34 ps
     - 50.2 ps

Attempt a was measured with early and late arrivals pooled, which overstates its skew by
about 50 ps; b and c use the latency midway between them. In attempt a a leaf net that also drove two SRAM clock pins reached 284 ps of slew, since the
pins sit at the far end of the channels. In attempt b the worst slew came from leaf buffers that
had been legalized into the south strip, 80 um from their flops. The fence rule for new cells
joins a cell when all its loads are in the fence, and a leaf buffer that drives one of the
tree's dummy loads waits for that load, which waits for its driver in turn. Every buffer, gate
and dummy load below ``u_core_icg`` now joins the fence by a walk down the tree.

The figures after attempt c, from ``make clock-report`` (``LEX_CLOCK_STAGE=cts``), are latencies
midway between early and late arrival, at each corner:

.. list-table::
   :header-rows: 1

   * - branch
     - pins
     - mean SS (ps)
     - skew SS (ps)
     - skew TT (ps)
     - skew FF (ps)
   * - ``clk_link`` always-on flops
     - 372
     - 451
     - 50
     - 42
     - 39
   * - ``clk_link`` always-on SRAMs
     - 3
     - 477
     - 38
     - 33
     - 31
   * - behind ``u_core_icg``, flops
     - 5,619
     - 494
     - 34
     - 30
     - 28
   * - behind ``u_core_icg``, SRAMs
     - 8
     - 526
     - 28
     - 21
     - 19
   * - behind ``u_icg_cfg``
     - 525
     - 498
     - 17
     - 14
     - 13
   * - behind ``u_icg_snap``
     - 384
     - 489
     - 5
     - 4
     - 3
   * - ``clk_link``, all
     - 6,911
     - 492
     - 94
     - 46
     - 62
   * - ``pclk``
     - 1,214
     - 172
     - 13
     - 11
     - 9

The PHY port registers lie within 12 ps of their mean at SS, 33 ps at TT and 50.2 ps at FF,
so the report fails its own port limit at FF by 0.2 ps. The outlier at TT and FF is
``u_pwr.closed_ordered_reg``, the ordered clamp flop, which is the latest always-on flop; the
rest of the port registers are within about 20 ps. Whether signoff takes 50 ps (5% of the
period) or 30 ps as its bound, this flop needs a leaf of its own or a place nearer its leaf
buffer. The clock-pin slew is 46 ps at TT against 60. The report also fails, as it should,
when run with a clock-pin slew limit of 20 ps (``LEX_CLOCK_SLEW_PS=20``)::

   clock-pin slew at typical: worst 46.3 ps at u_core.u_chk.u_sb0.u_macro/rclk, limit 20 ps
   [WARNING UKN-0010] clock-pin slew 46.3 ps at u_core.u_chk.u_sb0.u_macro/rclk, over 20 ps
   Error: clock_report.tcl, 213 clock report: 1 limits failed

Insertion delay is about 490 ps at SS against the 250 ps that placement assumed. The gate enable
of ``u_core_icg`` pays for it: the gate is clocked at about 80 ps, and its enable flop at about
480 ps, so that check loses 400 ps and still passes with the one-cycle enable path.

Timing in ``func`` at the end of the stage, in the flow's view (SS and FF together, 10 ps hold
margin, 25 ps hold uncertainty at the SRAM clock pins, ``scan_en`` free). With the clamp
enable tree and repair, the clamp enable path to the TX pins passes. The worst paths are now the
ones that placement had next in line::

   clk_link  +5.3 ps  u_core.u_chk.check_gen[3]_reg -> u_core.u_chk.close_seen_reg
   clk_link  +8.6 ps  u_core.req_valid_reg -> u_core.u_seq.free_tag[1]_reg
   clk_link  +8.9 ps  u_core.u_seq.free_tag[1]_reg -> u_core.req_gen[3]_reg

The stage takes about six minutes, most of it in hold repair.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - cells
     - utilization
   * - placement
     - -5.4
     - -5.4
     -
     - 56,203
     - 53.2%
   * - clock tree and repair
     - +5.3
     - 0
     - +4.2
     - 60,330
     - 54.8%

Not checked: none of these figures is signoff's. Timing here uses placement estimates, and hold
is judged by the flow's own margins; signoff's clocks, slack and electrical checks have not run
on a routed database.
