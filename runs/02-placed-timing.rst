Run 02 to 04: placed timing
===========================

The timing gate at placement is WNS no worse than -50 ps (5% of the period) in ``func`` at
SS, with scan flops, clock gates, 5% OCV and 30 ps uncertainty.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - TNS (ps)
     - worst path
   * - 02
     - first placed netlist, 8 threads
     - -43.4
     - -146.6
     - ``u_chk`` tag stage into ``tags_idle``
   * - 03
     - ``close_seen`` registered ahead of ``tags_idle``
     - -6.9
     - -182.5
     - clamp enable to the TX pins
   * - 04
     - 4 threads (chosen from the cell count)
     - -5.4
     - -5.4
     - clamp enable to the TX pins

In run 02 the worst paths ran from the broadcast tag through the 256-way generation compare,
the OR of all clears and on into the count of open tags, about 18 levels. Registering the
close before the idle count took the tag stage to +0.1 ps.

In runs 03 and 04 the one failing endpoint is the clamp enable. ``u_pwr.clamp_forced_reg``
(pclk) drives the enable of 719 AND2 clamps, and the path to a TX pin is bounded by the one-period
maximum delay on the asynchronous forced closure less the 350 ps output budget. Repair made a
chain of buffers along the south strip::

   u_pwr.clamp_forced_reg (pclk) -> clamp enable (fanout 719) -> u_iso.u_clamp_tx -> phy_tx_data[3]
   slack -5.4 ps

The cure is a buffer tree for the clamp enable, built with the clock tree. The paths next in
line are the tag stage (+0.1 ps, ``lex_chk``) and the tag allocation in ``lex_seq`` (+4.2 ps);
they are watched once the clock tree is in.

Not checked in these runs: hold, clock skew and anything after placement.
