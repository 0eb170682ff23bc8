Run 29: release 1.2's bench checks seen to fail on damaged copies
=================================================================

Some checks of release 1.2's bench pass on release 1.1 too, so ``make r12-erratum`` never saw
them fail: the R + 9 bounds, the checks of ``iso_req`` in a power-up, the clamps-opening case at
E+0, the forced-off case with ``clk_link`` running and the snapshot cases at W+63 and W+65. We
wrote one small fault for each as a patch on release 1.2's RTL (``eco/1.2/faults/``), applied
after the four release patches to a copy, with the cases it must fail listed beside it.
``make r12-faults`` runs ``test=clocks`` on each copy through ``signoff run --only bench`` and
fails if a listed case passes, is missing, or fails without the listed text.

Run 29 is ``make r12-faults`` at commit 074912a, niced, with one signoff job, beside run 28. The
next commit makes the patches apply without fuzz, and all six apply so.

.. list-table::
   :header-rows: 1

   * - fault
     - what it breaks
     - listed cases failing
     - FAIL lines in the run
   * - ``presetn_holds_power_state``
     - the sequencer's reset keeps its power state, so ``presetn`` no longer powers the engine down
     - 1 of 1 (mid-traffic, R + 9)
     - 19
   * - ``stop_wait_256``
     - the link side waits 256 cycles, not 4, for the TX to stop before it closes the clamps
     - 17 of 17 (R + 9 in mid-traffic, in a power-down at P+0 to P+9, in a power-up at P+21 to P+26)
     - 28
   * - ``iso_req_power_up_ack_held``
     - ``iso_ack`` held with the clamps closed even when ``iso_req`` is seen in a power-up
     - 4 of 4 (P+18 to P+21)
     - 4
   * - ``opening_hold_in_reset``
     - the reset holds ``iso_ack`` high once the clamps are seen open
     - 1 of 1 (E+0; E-2 and E-1 fail too)
     - 3
   * - ``link_state_sync_reset``
     - ``presetn`` resets the pclk synchronizer of the link side's down and closed status
     - 1 of 1 (forced-off, ``clk_link`` running again)
     - 32
   * - ``snap_check_kept``
     - the snapshot copy check keeps its count through ``presetn``
     - 2 of 2 (W+63, W+65; W+64 fails too)
     - 4

Each copy's run took 493 to 597 s, and the target 54 minutes. Lines from the logs::

   FAIL presetn in mid-traffic with clk_link running: domain_on read 0 first at R+24, expected by R+9; iso_ack rose first at R+26, expected by R+9
   FAIL iso_req raised again in pclk cycle P+18 of a power-up from iso_req falling at P, clk_link running: iso_ack high at P+21: not lowered by an iso_req seen in the power-up
   FAIL presetn with edge 1 at W+63 of a snapshot whose acknowledge is first seen at W+64: snap_error set or irq high through presetn with IRQ_ENABLE.snap_error set

The same configuration on release 1.2 without a fault gave 118 PASS and no FAIL. The target was
seen to fail on bad inputs: a case list naming a case that the fault leaves passing, a case with
the wrong text and a case that does not exist (``1 of 4 listed cases fail``), a patch with a
syntax error (no bench log), a patch whose context does not match (no copy made) and an unknown
fault name. None of these inputs is committed.

Two limits of the bench came out of the work, and neither is changed here:

- The power-up cases at P+21 to P+23 take their path from ``iso_ack`` itself. With
  ``opening_hold_in_reset`` the clamps open as on release 1.2 but ``iso_ack`` stays high, and the
  bench files these cases under "clamps closed until a new power-up" and passes them. During
  ``presetn`` it has no other view of the clamps, since the TX pins show link idle and
  ``STATUS`` cannot be read before about R + 4.
- The R + 9 bound cannot tell a power-down that the held sequencer asks for at R + 4 from one
  at edge 3. With the reset no longer dropping the power request (a trial, not committed) all
  118 cases passed, ``iso_ack`` rising at R+7 in mid-traffic. Both meet the specified bound. On
  release 1.2 the mid-traffic case reads ``domain_on`` 0 first at R+8, one edge inside it.

``make r12-faults`` is not part of ``make signoff`` or CI.
