Dojran-LEX integration notes
============================

``lex_engine`` is one flat ASAP7 hard block of 221.184 x 138.24 um with nine SRAM macros, two
power supplies and a shared ground. It drives one port of the exerciser, and the chip holds two
copies. The PHY abuts its south edge. APB, power control and test pins come in on the north edge,
and the supplies come from bumps on a 50 um grid over the block. These notes give what the chip
team needs to place, supply, sequence, time and test it. Dojran-LEX interface gives the function
of every port and register, and Dojran-LEX specification gives the design behind them.

Figures marked *run 16* come from the sign-off run of record of release 1.0, one ``make
signoff`` from a clean checkout, and from the hand-off views built and read back from its final
database. Releases 1.1 and 1.2 are ECOs on that database and then on release 1.1's, described
next; where they moved a figure, the newer figure is given with its run.

Release 1.2
-----------

Release 1.2 fixes the power sequencer and the APB registers at ``presetn`` as an ECO on release
1.1's final database. In releases 1.0 and 1.1 ``iso_ack`` rose for the first two pclk cycles of
``presetn`` while the clamps could still be open, and a few register bits showed events from
before the reset after it (Dojran-LEX interface, Resets, and its Release 1.0 and 1.1 errata).
Release 1.2 also ends a run when a ``pwr_good`` pulse too short for the pclk synchronizer closes
the clamps, where the older releases left the domain off without ``IRQ_STATUS.forced``.

For the chip team:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - release 1.2 against release 1.1
   * - power control
     - ``iso_ack`` can be used during ``presetn``: it never rises while the clamps are open, and
       the board no longer has to ignore it while ``presetn`` is low. It answers ``iso_req``
       three pclk edges after ``iso_req`` rises, as before, and the board takes it as the answer
       only after those three edges (in a power-up it still shows the power-up for two to three
       cycles after the clamps open). ``presetn`` in each step of the handshake is tabled in
       Dojran-LEX interface, Resets
   * - registers after ``presetn``
     - ``IRQ_STATUS`` reports only events after the release: a ``STATUS.done`` or an error event
       already high, or a forced closure the sequencer saw before the release, sets no bit, and
       ``STATUS.link_clock`` reads 1 once ``clk_link`` is seen to toggle after the release
   * - ports, pins, pin order, bumps, outline
     - unchanged: the LEF, the pin order and the bump map are byte for byte release 1.1's, and
       signoff's ``frozen`` check holds ports, pins, pin order, outline, placement and clock tree
   * - cells
     - 46 cells added and 32 removed, all in the always-on APB registers (``u_csr``) and power
       sequencer (``u_pwr``); the 22 pclk synchronizer flops that lose their reset keep their
       cells with the reset pin tied off; two new pclk flops join scan chain 23, which grows
       from 591 to 593 flops
   * - timing arcs
     - the Liberty views now give each output its earliest arrival as well (see Hand-off views).
       Against release 1.1 the arcs of the clamp enable move: the PHY outputs' ``pclk`` arcs
       through the clamps are up to 8 ps later at SS, since the forced clamp flop drives one more
       gate, and ``pready``, ``iso_ack`` and ``irq`` move by up to 54 ps against a 10 ns pclk.
       The link ports' ``clk_link`` arcs move by about 1 ps
   * - views to take
     - the LEF, the late and early Liberty views, the bump map and the pin order in ``handoff/``
       (release 1.2's), and the GDS, netlists, SPEF and SDC from ``make handoff``, which builds
       them from the newest release

Release 1.1
-----------

Release 1.1 fixes one bug of release 1.0 as an ECO on its final database: a counter snapshot
cut by ``link_rst_n`` or a sudden loss of ``pwr_good`` in the two pclk cycles before the copy left
zeros in ``COUNT`` with ``IRQ_STATUS.snap_error`` clear (Dojran-LEX interface, Snapshot handshake
and Release 1.0 erratum). In release 1.1 the registers watch ``STATUS.domain_on`` from the
request until three pclk edges after the copy, keep ``STATUS.snap_busy`` high until then, and end
every snapshot over which the clamps closed with ``snap_error``. Software that polls
``snap_busy`` and then reads ``snap_error`` needs no change, but sees ``snap_busy`` for three
more pclk cycles.

For the chip team:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - release 1.1 against release 1.0
   * - ports, pins, pin order, bumps, outline
     - unchanged: the LEF, the pin order and the bump map are byte for byte release 1.0's, and
       signoff's ``frozen`` check holds ports, pins, pin order, outline, placement and clock tree
   * - cells
     - 63 cells added and 43 removed, all in the always-on APB registers (``u_csr``); three new
       pclk flops join scan chain 23, which grows from 588 to 591 flops
   * - timing arcs
     - the Liberty files change on the APB and scan ports only: ``paddr[4]`` setup +27.9 ps and
       ``pready`` clock to output -19.2 ps at SS, the rest within 10 ps, against a 10 ns pclk. The
       link ports move by about 1 ps
   * - views to take
     - superseded by release 1.2's

Supplies and bumps
------------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - supply
     - voltage
     - what it feeds
   * - ``VDD``
     - 0.70 V (0.63 V at SS, 0.77 V at FF)
     - always on: the APB registers, the power sequencer, the script and error-log SRAMs and their
       memory port, the clamps, the port buffers and the clock root
   * - ``VDD_SW``
     - as ``VDD``
     - the link engine and its six SRAMs, in a fenced region with its own grid. A board switch
       cuts it between test runs.
   * - ``VSS``
     - 0 V
     - both domains, joined in metal inside the block

There is no power switch inside the block. The board switch drives the ``VDD_SW`` bumps and reports
its state on ``pwr_good``. Both supplies have the same voltage, so no level shifters are needed.

Each bump is a pad of 20 um over the block's M9 straps, at the centres below (um from the lower
left corner of the die). The chip's bumps or redistribution layer must land there, because the
grid was analysed with the supply fed at those pads. The LEF's supply pins are the pieces of M9
strap of each bump's net under its pad.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - row (y)
     - x = 10
     - x = 60, 110, 160
     - x = 210
     - note
   * - 110
     - ``VSS`` (A3)
     - ``VDD_SW``, ``VSS``, ``VDD_SW`` (B3, C3, D3)
     - ``VDD`` (E3)
     -
   * - 60
     - ``VDD_SW`` (A2)
     - ``VSS``, ``VDD_SW``, ``VSS`` (B2, C2, D2)
     - ``VSS`` (E2)
     -
   * - 10
     - ``VDD`` (A1)
     - ``VDD_SW``, ``VSS``, ``VDD_SW`` (B1, C1, D1)
     - ``VDD`` (E1)
     - A1 feeds the west end of the always-on strip

That makes three ``VDD``, six ``VDD_SW`` and six ``VSS`` bumps. The E column lies over the
always-on column, and the other columns over the fence.

The block drew 93.9 mW in the workload's window with faults, 71.9 mW of it in the SRAMs
(*run 16*). The SRAM share is an estimate. It is the power of the kit's typical SRAM views, 30.9
mW, plus the figures that the specification gives for IR analysis (6 mW for each 256x128, 4 mW
for each 128x64 register file and 3 mW for each 256x64), which sign-off adds to each instance. At
that power the static drop is 1.23% on ``VDD``, 2.02% on ``VDD_SW`` (at the scoreboard register
file ``u_core.u_chk.u_sb0``) and 1.89% on ``VSS``, against the specification's 2.4% (*run 16*).
Static drop scales with the current, so at 1.25 times the workload's power the drops are 1.54%,
2.52% and 2.37% against 3%. A drop in the chip's own grid adds to these.

Power-down and power-up
-----------------------

The chip asks for an ordered power-down with ``iso_req`` and may cut ``VDD_SW`` only once
``iso_ack`` is high. Both ``pwr_good`` and ``iso_req`` are asynchronous and pass two-flop
synchronizers into ``pclk``. ``pclk`` must run through every step, and ``clk_link`` must run for
an ordered power-down and for power-up.

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - step
     - the chip
     - the block
   * - ordered power-down
     - raises ``iso_req`` and waits for ``iso_ack``
     - stops issuing, finishes the frames already begun (at most three), drives link idle, stops
       the memory port taking engine requests, closes the clamps one cycle later at a frame
       boundary, asserts the ``VDD_SW`` reset and raises ``iso_ack``
   * - drain timeout
     - nothing
     - if the ordered power-down has not finished 256 ``pclk`` cycles (2.56 us) after
       ``iso_req`` rose, for example with ``clk_link`` stopped, closes the clamps at once and sets
       ``IRQ_STATUS.forced``
   * - switch off
     - opens the board switch once ``iso_ack`` is high, and drops ``pwr_good``
     - holds the clamps closed and the engine in reset
   * - power-up
     - closes the switch, raises ``pwr_good`` once ``VDD_SW`` is good, lowers ``iso_req``
     - after 16 ``pclk`` cycles with ``pwr_good`` high and ``iso_req`` low, holds the ``VDD_SW``
       reset for 32 ``clk_link`` edges, releases it with the clamps still closed, opens the clamps
       while the transmitter shows link idle and drops ``iso_ack``
   * - sudden loss
     - ``pwr_good`` falls without ``iso_req``
     - closes the clamps at once, asynchronously, asserts the ``VDD_SW`` reset and sets
       ``IRQ_STATUS.forced``

``iso_ack`` therefore rises at most 256 ``pclk`` cycles after ``iso_req``, plus the synchronizers,
and stays high until the clamps open in the next power-up, which it shows two to three ``pclk``
cycles late. The chip takes ``iso_ack`` as the answer to its ``iso_req`` only three ``pclk``
edges after raising it. A new power-up waits for ``iso_req`` to fall. The exact rules are in
Dojran-LEX interface, section Power.

In releases 1.0 and 1.1 ``iso_ack`` also rises for the first two ``pclk`` cycles of ``presetn``,
while the clamps may still be open (Dojran-LEX interface, Resets, Release 1.0 and 1.1 errata).
With those releases the chip's power switch control must ignore ``iso_ack`` while ``presetn`` is
low, or hold ``iso_req`` low across a ``presetn``. Release 1.2 needs neither.

While the domain is off
-----------------------

Every signal that leaves ``VDD_SW`` passes an always-on AND2 clamp that forces it to 0, so the PHY
sees link idle: ``phy_tx_sof`` low and ``phy_tx_data`` all 0. In an ordered power-down and at
power-up the clamps switch only at a frame boundary while the transmitter already drives link
idle, so the PHY never sees a partial frame. A sudden loss or a drain timeout can cut the frame in
flight, and the partner then receives a beat 1 of zeros that fails its CRC. The receive pins are
ignored while the domain is off. When the domain comes back, the engine waits at least 1024
cycles in the down state before it starts link training, so the PHY and the partner must turn a
frame round in fewer than 1024 cycles.

The APB registers, the scripts and the error log stay powered. An APB access to an SRAM window
needs ``clk_link``, and ends with ``pslverr`` after 64 ``pclk`` cycles if it is stopped.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - reset
     - minimum length
     - effect
   * - ``link_rst_n``
     - 50 ns and 16 ``clk_link`` rising edges
     - resets the ``clk_link`` logic: the link goes down, open tags and queued completions are
       lost, ``LOG_PTR`` returns to 0 and the clamps close. The registers, the SRAM contents and
       the ``pclk`` power state are kept. With the domain on and ``CTRL.run`` still 1, a new run
       starts when it ends.
   * - ``presetn``
     - 5 ``pclk`` cycles (50 ns)
     - resets the ``pclk`` logic: the registers return to their reset values and the power
       sequencer starts an ordered power-down, which leaves it isolated with ``VDD_SW`` in reset
       (with ``clk_link`` stopped, through the drain timeout). It therefore power-cycles the
       engine, which comes back up if ``pwr_good`` is high and ``iso_req`` low.

Both are active low, asserted asynchronously and released through synchronizers, so the chip
may release them at any time. No port accepts a transfer while the logic behind it is in reset.
The engine's own ``VDD_SW`` reset comes from the power sequencer and needs nothing from the chip.

Clocks, modes and port budgets
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - clock
     - period
     - source
   * - ``clk_link``
     - 1.0 ns, 10 ns in scan shift
     - the PHY, on the south edge between lanes 3 and 4. It may stop while ``VDD_SW`` is off.
   * - ``pclk``
     - 10 ns
     - the chip's APB clock, asynchronous to ``clk_link``

The block is signed off in three modes: ``func``, ``domain_off`` (the clamps held closed, only
the always-on logic timed) and ``scan_shift`` (both clocks at 10 ns, ``scan_en`` and
``test_mode`` at 1). Setup uncertainty is 30 ps and hold uncertainty 8 ps. Port budgets count from
the mean clock arrival at the block's registers, and each written constraint file names the
register nearest that mean as the reference pin.

.. list-table::
   :header-rows: 1
   :widths: 24 14 20 21 21

   * - ports
     - clock
     - budget outside the block
     - worst setup slack, SS
     - worst hold slack, FF
   * - ``phy_rx_data``, ``phy_rx_sof``
     - ``clk_link``
     - 350 ps input delay
     - 370.9 ps
     - 6.3 ps
   * - ``phy_tx_data``, ``phy_tx_sof``
     - ``clk_link``
     - 350 ps output delay
     - 34.2 ps
     - 56.6 ps
   * - APB inputs
     - ``pclk``
     - 4.5 ns input delay
     - 3,905.8 ps
     - 13.6 ps
   * - ``prdata``, ``pready``, ``pslverr``, ``irq``, ``iso_ack``
     - ``pclk``
     - 4.5 ns output delay
     - 5,072.6 ps
     - 65.1 ps
   * - ``link_rst_n``, ``presetn``, ``pwr_good``, ``iso_req``
     - none
     - asynchronous, each bounded to 1 ns inside the block
     -
     -

The mean arrival at the registers is 343 ps after the ``clk_link`` pin at SS, 250 ps at TT and
200 ps at FF, and 172, 125 and 99 ps after the ``pclk`` pin (*run 16*). A PHY that times its
350 ps from the clock at the pin must count this insertion delay in. The Liberty views carry it
as clock tree path arcs on the clock pins.

The slacks are the ``func`` constraints of the hand-off read on the hand-off netlist and
parasitics of release 1.1 (``make port-slack LEX_BUILD=build/eco/lex_engine``, run 21; release
1.0's differed by at most 20 ps). The minimum input and output delays are 0 from the same
reference, so each
side must hold its data until that clock edge, and the hold slacks above are the block's margin on
it. The constraints drive every input from a ``BUFx4_ASAP7_75t_R`` and load the PHY ports with
5 fF and the others with 10 fF.

Scan
----

There are 24 chains, each stitched by location within one domain and one clock. ``test_mode``
high bypasses the reset synchronizers, enables every clock gate and holds the clamps open while
``pwr_good`` is high. ``scan_en`` high selects shift. Both clocks shift at 100 MHz with a 4 ns
budget on ``scan_in`` and ``scan_out``. A chain inverts its data, because ``SDFHx1`` has only an
inverted output, and every ``scan_out`` is gated by ``scan_en``, so it reads 0 outside shift. In
functional use both test pins are tied low.

.. list-table::
   :header-rows: 1
   :widths: 24 18 18 40

   * - chains
     - domain
     - clock
     - flops
   * - 0
     - ``VDD``
     - ``clk_link``
     - 353
   * - 1 to 21
     - ``VDD_SW``
     - ``clk_link``
     - 302 to 311 each
   * - 22, 23
     - ``VDD``
     - ``pclk``
     - 589 and 588

The ``VDD_SW`` chains leave through clamps, so scan needs ``pwr_good`` high. The longest chain
holds 589 flops, and the shift simulation through every chain passes on the final netlist
(*run 16*).

Pin order
---------

Every signal pin is on M5, 0.024 um wide and 0.48 um deep from the die edge. The south edge
carries the PHY in its lane order. Lane ``L`` carries bytes ``L``, ``L + 8``, ``L + 16`` and
``L + 24`` of a beat, which are ``phy_tx_data[32L + 31:32L]`` and ``phy_rx_data[32L + 31:32L]``.
From west to east the edge holds lane 0 to lane 7, each lane's 32 TX pins beside its 32 RX pins,
with ``phy_tx_sof``, ``clk_link`` and ``phy_rx_sof`` between lanes 3 and 4. For example
``phy_tx_data[0]`` (lane 0, beat bit 0) is the westmost pin at x = 1.308 um, and ``clk_link`` is at
x = 110.604 um. The 515 south pins run from x = 1.3 um to x = 219.9 um, about 0.43 um apart. The
north edge carries the other 142 pins over the always-on column, from x = 161.6 um to x = 219.9 um.

The pin order view lists every port with its edge, layer and centre in that order, with the lane
and beat bit of each PHY pin. It is generated from the placed pins, and its generator stops if the
south edge departs from the lane map in Dojran-LEX specification, section Pins.

Hand-off views
--------------

``make handoff`` builds every view from the final database, its parasitics and its GDS, into
``build/handoff/``. The text views that integration takes from the repository are kept in
``handoff/``, each with a line that says it is generated, and the sign-off configuration checks
that they equal the ones just built.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - view
     - file
     - content
   * - GDS
     - ``lex_engine.gds``
     - the final layout with the kit's standard cells. The kit ships the SRAM macros as
       abstracts only, so the nine macros are empty cells that the chip's GDS must fill.
   * - netlist
     - ``lex_engine.v``, ``lex_engine_pg.v``
     - the final database's Verilog, plain (without fill, decap and tap cells, which have no
       Liberty view) and with every cell's ``VDD`` and ``VSS`` pins on ``VDD``, ``VDD_SW`` and
       ``VSS``
   * - UPF
     - ``lex_engine.upf`` for ``lex_engine.v``, ``lex_engine_pg.upf`` for ``lex_engine_pg.v``
     - supply ports, the two domains, the isolation as built and the power states:
       ``upf/lex_engine.upf`` with the elements of ``PD_SW`` written from the final database,
       every cell whose power pin is on ``VDD_SW`` (the engine's cells and SRAMs, the clock tree
       below ``u_core_icg`` and the buffers in the fence), by its name in the netlists without
       Verilog's escape (``u_core.ack_number[0]_reg`` for ``\u_core.ack_number[0]_reg``). Every
       other cell is in ``PD_AON``, which includes the scope. Each netlist has a UPF of its own
       that names only its instances: ``lex_engine.upf`` names the 43,283 cells of
       ``lex_engine.v`` on ``VDD_SW``, and ``lex_engine_pg.upf`` names those and, in a second
       element list, the 59,360 fill, decap and tap cells on ``VDD_SW`` that only
       ``lex_engine_pg.v`` holds. Read each netlist with its own UPF
   * - LEF
     - ``handoff/lex_engine.lef``
     - the block's size, every signal pin on its layer and edge, the supply pins under the bumps,
       and obstructions over M1 to M9. The M5 obstruction stops at the pin bands along the south
       and north edges.
   * - Liberty
     - ``handoff/lex_engine_SS.lib``, ``_TT``, ``_FF`` (late) and ``handoff/lex_engine_SS_early.lib``,
       ``_TT_early``, ``_FF_early`` (early)
     - setup and hold of every input, and the arrival of every output from each clock and from
       ``scan_en``, the latest in the late view and the earliest in the early one, from the
       extracted timing at each corner, with ``pg_pin`` groups for ``VDD``, ``VDD_SW`` and ``VSS``.
       Every port is on ``VDD`` and ``VSS``, as the UPF puts it in the always-on domain. The unread
       inputs (``paddr[1:0]``, ``penable``) and the static ``test_mode`` have no arcs.
   * - SPEF
     - ``lex_engine_SS.spef.gz``, ``_TT``, ``_FF``
     - the extracted parasitics. The kit has one extraction rule set, so the three are the same file.
   * - SDC
     - ``lex_engine_func.sdc``, ``_domain_off``, ``_scan_shift``
     - each mode's constraints as signed off, written flat at SS with the worst slacks in the header
   * - bump map
     - ``handoff/lex_engine_bumps.csv``
     - net, centre and pad size of every bump, and the strap pieces that each pad feeds
   * - pin order
     - ``handoff/lex_engine_pins.csv``
     - every port with its edge, layer and centre, in the lane order

Each corner has two Liberty views of the one cell ``lex_engine``, with the same pins, arcs and
input constraints. The late view gives every output arc its latest arrival and the early view
(library ``lex_engine_SS_early`` and so on) its earliest. The chip's STA must read the late view
as the corner's max library and the early view as its min library, so that setup and every max
path take the late arcs, and hold and every min path the early ones. In OpenSTA:

.. code-block:: tcl

   read_liberty -max handoff/lex_engine_SS.lib
   read_liberty -min handoff/lex_engine_SS_early.lib

A tool with early and late library sets per corner takes them the same way. The late view read
alone gives output hold the latest arrival, which at SS is up to 347 ps late on the PHY outputs
(``phy_tx_data[75]``, from ``clk_link``) and 175 ps on the APB outputs (``pready``). The block
is signed off against a hold requirement of 0 ps at its outputs.

The early tables are the late ones moved by the spread between the earliest and the latest
arrival of the arc, which the flow measures on the extracted timing at the views' own loads (5 fF
on the PHY outputs, 10 fF on the others). Both arrivals end in the same port driver, so the early
view keeps the late transition tables. We write the early arcs into views of their own, not as
second arcs with ``min_delay_flag`` beside the late ones, because OpenSTA ignores that attribute
and times two arcs of one related pin and type both with the first one's tables.

Each corner's views are written in an OpenROAD session of their own, with only that corner's
Liberty and parasitics loaded: with several corners loaded, the fast view would take the slow
corner's clock-to-output and hide hold misses at the chip. The read-back compares each corner's
views with the flat timing of that corner alone, so it would show such a mix.

The views carry no on-chip variation, so the chip applies its own derates to the block's arcs.
The clock pins carry the insertion delay of the block's tree as clock tree path arcs, which count
only with propagated clocks.

To rebuild the views after a new final database:

.. code-block:: text

   make final             # database, parasitics and GDS in build/lex_engine
   make handoff           # every view into build/handoff (HANDOFF_OUT moves it)
   make handoff-check     # the read-back below
   make handoff-update    # copies the text views into handoff/ for a commit

``LEX_BUILD`` names another build folder, as for the flow.

Read-back
---------

``make handoff-check`` reads every view in the tool that will take it, and fails at the end if
any part failed. ``HANDOFF_FAULT=1`` runs it on a damaged copy, where every part must fail, and
``HANDOFF_FAULT=early`` on a copy whose early views lack the arc from ``clk_link`` to
``phy_tx_data[32]``, where the model timing must fail at every corner.

The timing parts give every port two figures for each clock that both launches and captures a
path through it. For an output they are its latest and earliest arrival, and for an input the
latest and earliest arrival at the port that still meets setup and hold, which are its required
times. Every model figure must lie within 5 ps of the flat one (half a percent of the link
period), and a figure on one side only fails.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - part
     - how
     - result (release 1.2, run 35)
   * - timing, flat
     - OpenSTA in OpenROAD on the plain netlist and SPEF at each corner, every loaded net
       annotated, every port at zero delay from each clock at the port, the two clocks
       asynchronous
     - pass
   * - timing, model
     - the LEF and both Liberty views (late as max and early as min library) loaded as a macro in
       OpenROAD beside ``tests/cases/handoff_wrapper.v``, the same constraints, against the flat
       figures
     - pass: 1,866 figures of 654 ports at each corner, the largest difference 3.03 ps at SS
       2.57 ps at TT and 2.59 ps at FF (at the APB outputs). On release 1.1's views without the early arc of
       ``phy_tx_data[32]`` it fails at every corner, by 322.1 ps at SS
   * - abstract
     - the LEF beside the final database in OpenROAD: size, each signal pin's shape, supply shapes
       on their straps under their bumps, obstructions clear of the pins; the pin order and bump
       map against the database and the lane map
     - pass
   * - supplies
     - the power-aware netlist linked in OpenROAD against the kit's and the macros' LEF: every
       instance on the database's supplies, ``u_core`` on ``VDD_SW`` and the always-on units on
       ``VDD``, every ``VDD_SW`` signal into an always-on cell at a clamp on ``clamp_open``
     - pass: 102,643 instances on ``VDD_SW``, 32,989 on ``VDD``, 739 signals clamped
   * - netlist
     - Yosys links the plain netlist against the kit's Liberty and the macros
     - pass: 54,300 cells, nine of them macros
   * - SDC
     - each mode's file read on the hand-off netlist and SPEF, against the slacks and
       ``check_setup`` findings recorded when it was written
     - pass. ``func``: 14.46 ps setup, 26.46 ps hold. In ``scan_shift`` OpenSTA passes no
       clock through a clock gate whose test enable is held at 1 and reports 10,874 unclocked
       endpoints, which sign-off times.
   * - GDS
     - KLayout: one top cell inside the die, the netlist's instances, only the SRAM macros empty
     - pass: 135,632 instances
   * - UPF
     - OpenROAD's ``read_upf``, the only UPF reader installed, then a plain reading of each UPF
       with its netlist linked in OpenROAD: ``lex_engine_pg.upf`` with ``lex_engine_pg.v``, and
       ``lex_engine.upf`` with ``lex_engine.v``, whose instances take the power net of the
       instance of the same name in ``lex_engine_pg.v``. Each instance must be in the domain
       whose primary supply is the net on its power pin, by the element lists alone, and every
       element an instance of that netlist; the supply ports are compared with the power-aware
       netlist's supplies, and the isolation and the power states are read
     - fail: ``read_upf`` stops at ``upf_version`` and lacks 8 of the file's 11 commands (the
       supply ports, nets and sets and the power states). The plain readings pass: with
       ``lex_engine_pg.v``, 102,643 instances in ``PD_SW`` on ``VDD_SW`` and 32,989 in
       ``PD_AON`` on ``VDD``; with ``lex_engine.v``, 43,283 and 11,017; 719 clamps on
       ``clamp_open``

The plain readings of the UPF pass on release 1.1's and release 1.0's views of run 35 too (in
``PD_SW`` the same cells, and in ``PD_AON`` 32,948 and 32,920 instances of ``lex_engine_pg.v``,
and 11,003 and 10,983 of ``lex_engine.v``). A reading fails where its UPF names an element that
its netlist does not hold, or leaves an instance outside the domain of its power pin's supply:
``lex_engine.v`` read with a UPF that also lists the fill, decap and tap cells fails with 59,360
elements that are no instance of the netlist.

Estimates
---------

The kit's SRAM macros have a typical view only (0.7 V, 25 C), used at every corner with a 10%
derate in place of 5%. Timing through an SRAM, in the flat sign-off and in any hand-off arc that
passes one, is therefore an estimate, and so are the SRAM power figures above and the IR drop that
rests on them.

What was signed off
-------------------

One ``make signoff`` at commit 771d53e (run 35) gave SIGNOFF PASS to all three releases, each
configuration in all three modes at SS, TT and FF: release 1.0 with 30 checks, releases 1.1 and
1.2 with 31, each with ``record`` comparing its figures with those recorded in run 21 (releases
1.0 and 1.1) or run 27 (release 1.2).
The layouts were built from an empty build folder at commit 8a783d1, whose layout inputs are
those of 771d53e. In the same run the project's own checks passed on release 1.2's final netlist
and database, and the read-back of every release's views passed, but for one part: OpenROAD's
``read_upf``, the only UPF reader installed, cannot read the UPF. So ``make signoff`` ended with
an error, and **the UPF views are not signed off by a UPF reader**; the plain reading of each UPF
with its netlist stands in and passes. The hand-off views in ``handoff/`` come from release 1.2's
final database. The table gives release 1.2's figures; releases 1.0's and 1.1's are equal where
not stated.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - item
     - result
     - run
   * - function, logic, crossings, placement, routing, DRC, LVS, power, clocks, constraints,
       committed views equal to the built ones
     - pass (31 checks, ``frozen``, the ECO's goals and the record of run 27's figures among
       them)
     - run 35
   * - setup at SS, all modes
     - pass, +14.5 ps
     - run 35
   * - hold at SS, TT and FF, all modes
     - pass, +3.0 ps at FF
     - run 35
   * - slew and capacitance
     - pass, worst slew 267 ps against 320 ps
     - run 35
   * - static IR at the workload's power
     - pass, worst 2.02% (``VDD_SW``) against 2.4%
     - run 35
   * - scan shift, four-state reset and isolation simulations, SLVT share, utilization, clock
       report, the ECOs' wire checks, the router's full check
     - pass
     - run 35
   * - read-back of the views of each release
     - pass, early and late figures of every port and each UPF's domains against its netlist
     - run 35
   * - the UPF read by a UPF reader
     - **not signed off**: OpenROAD's ``read_upf`` stops at ``upf_version``
     - run 35
   * - a chip-level placement and route of the abstract, DRC with SRAM layouts
     - not run; the kit has no SRAM layout
     -
