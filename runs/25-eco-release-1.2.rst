Run 25: release 1.2, the ECO for design review S16 and its class
=================================================================

Run 25 built release 1.2 for the first time, in a development build folder that held a copy of
run 22's release 1.0 and 1.1 builds, with the make stages of ``eco/1.2/eco.mk`` (release 1.1's
ECO stages were taken as built, ``make -o eco-final``). It decided the patch, the changes that
the cone copy needed for a second block and for flops that lose their reset, and the routing of
the patch under the corrected full check of run 24. The run of record is run 26.

The patch
---------

The first patch (the pclk synchronizers of the sequencer and the registers without reset, the
edge detectors loaded at reset, ``iso_ack`` held at reset while the clamps are seen closed) was
changed after the reading of the change (design review, Reading of the release 1.2 change, P1 to
P9) before its layout was finished. The patch of record adds a two-edge record of drain
timeouts, keeps the ``iso_req`` answer of release 1.1, clears the exposure of a forced domain at
reset and ends a run on the forced flop's synchronized copy.

``eco/cones.py`` stopped twice on the first patch, and both causes were fixed in the script:

- The change spans two blocks (``u_csr`` and ``u_pwr``), and the script named and confined new
  cells by one block prefix (``the change spans blocks``, then ``unmatched cut point u_pwr.g8069
  lies outside u_csr.*``). New cells are now named in, and kept to, the changed block that holds
  them. On release 1.1's inputs the script writes release 1.1's plan byte for byte.
- A register that loses its asynchronous reset keeps its database cell, whose clear and preset
  pins the plan did not mention, so the layout would have kept the reset. Such pins are now held
  at their inactive level from the cell's Liberty ``clear`` and ``preset``: on the tie net that
  already holds the cell's other control pin where there is one (22 flops here), else on a tie
  cell of its own. Scan pins stay as the stitch left them.

::

   cones: 8109 registers compared, 3831 points differ in structure, 3812 of them proved equal by SAT, in 61 s
   cones: 44 cells to add, 33 database nets reused
   ECO patch: 2 registers new, 32 changed, 46 cells added, 32 removed, 76513 fill cells removed, 372 nets to route, 126 s
   ECO patch: u_pwr.timeout_recent[0]_reg joins scan chain 23 before u_csr.pslverr_reg (2.4 um more wire)

The 32 removed cells are the gates that the new cones no longer read and two repair buffers
(``wire3919``, ``load_slew3920``) of the ``presetn`` reset net, which lost its 22 synchronizer
loads. Chain 23 grows from 591 to 593 flops.

Routing and repair
------------------

With the full check in one tiling, round 0 routed 372 nets and the check reported one end-of-line
keep-out on M3 between two rerouted nets, which sent them to round 1 (373 nets in two rounds). Run
24 showed that such markers come from the check's tile margins, and the rounds of release 1.2 now
run the check in two tilings (release 1.1's keep one, to rebuild byte for byte). The database of
record was routed again that way: one round, 372 nets, 40 line ends extended, no untouched net
changed. Extraction found nothing to repair.

.. list-table:: Release 1.2 against release 1.1
   :header-rows: 1

   * - figure
     - release 1.1 (run 22)
     - release 1.2 (run 25, two tilings)
   * - cells added / removed / resized
     - 63 / 43 / 0
     - 46 / 32 / 0
   * - nets rerouted, untouched nets changed
     - 437, 0
     - 372, 0
   * - routing rounds
     - 3
     - 1
   * - setup WNS at SS (all modes)
     - +14.5 ps
     - +14.5 ps
   * - hold at FF / TT / SS
     - +3.0 / +12.5 / +26.5 ps
     - +3.0 / +12.5 / +26.5 ps
   * - worst static IR (``VDD_SW``, 2.015% in both)
     - 2.02%
     - 2.02%
   * - nets rerouted as signoff counts them
     - 455
     - 381
   * - stage times (synthesis, patch and rounds, extraction and repair, fill and GDS)
     - 144, 2,099, 131, 123 s (run 22)
     - 94, 889, 82, 75 s

Sign-off in this run
--------------------

``signoff run signoff/lex_engine_1.2.toml`` on the database routed in two rounds passed 25
checks, ``frozen``, ``equiv``, ``rtl``, ``goals``, ``slack``, ``ir``, ``drc`` and ``lvs`` among them,
and failed on the function checks, the rebuilt views and the record. The function checks fail on
four cases of the first bench of release 1.2, which judged the first patch's ``iso_ack`` for an
``iso_req`` in a power-up; the specification changed after the reading of the change. The
committed views were release 1.1's, and no row of release 1.2 was yet in ``runs/signoff.csv``.
On the database of record the views were rebuilt and committed, and ``--only`` the physical
checks ran again: ``rebuilt``, ``frozen``, ``equiv``, ``lvs``, ``electrical``, ``slack``,
``routing``, ``clocks`` and ``drc`` passed (setup +14.5 ps at SS, hold +3.0 ps at FF, port
registers within 24.6 ps of their mean, clock-pin slew 44.8 ps; cells added 46, removed 32, nets
rerouted 381). ``ir`` could not find its bench after the build folder was renamed, and ``goals``
lacked the bench's figures in a run without it; run 26 has both.

Not done here: the own checks, the hand-off read-back and the bench of record were left to run 26.
