Runs 33 and 34: the UPF's domains from the final database, and sign-off again
=============================================================================

The hand-off UPF created ``PD_SW`` with ``-elements {u_core}``. Synthesis flattens the design,
so the hand-off netlists, written from the flat final database, hold no instance ``u_core``:
the engine's cells are ``\u_core.g1234`` and so on, and the cells that the flow added in the
fence (the engine's clock tree below ``u_core_icg``, placer, repair, hold and ECO buffers)
carry no ``u_core`` name at all, although their power pin is on ``VDD_SW``. The read-back of
the UPF judged domains by the name prefix ``u_core.`` and flagged a ``VDD_SW`` cell outside
``PD_SW`` only if its name matched ``u_*.*``, so it passed.

Since then ``make handoff`` writes ``PD_SW``'s elements from the final database into the
delivered UPF: every cell whose power pin is on ``VDD_SW``, by its name in the netlists, in two
lists, the cells that both netlists hold and then the fill, decap and tap cells that only the
power-aware netlist holds. The read-back links ``lex_engine_pg.v`` in OpenROAD and checks each
instance's domain by the element lists alone against the net on its power pin, and that every
element is an instance of the netlist.

Builds
------

The layouts were built from a clean clone of commit 8a783d1 with an empty build folder, from
08:45 to 10:04 on 2026-12-27: release 1.0 in 50 minutes, release 1.1 in 24 and release 1.2 in
20 (the stage timings of run 32 were 78, 34 and 21 minutes, with a CI check beside release
1.0). The commits after 8a783d1 change no input of a layout stage. The hand-off LEF, the six
Liberty views, the bump map and the pin order built from release 1.2's database equal the
committed ones byte for byte. First bytes of the SHA-256 of the final DEF and netlist, for
later runs to compare:

.. list-table::
   :header-rows: 1

   * - release
     - ``final.def``
     - ``final.v``
   * - 1.0
     - d9e9d65d90199680
     - 47f330861ff82f59
   * - 1.1
     - f46d9399bcffe63e
     - 2cdb27a6a04cbcb1
   * - 1.2
     - 7abacfa683bd3887
     - a6fee870d1ca73e7

The old UPF against the new read-back
-------------------------------------

On release 1.2's views built at commit 8a783d1 (the UPF copied from the repository as it
stood), the new ``tests/handoff/upf.tcl`` fails with 12 faults::

   1 elements are no instance of the netlist: u_core
   FILLER100_1013: in PD_AON on VDD by the UPF, its power pin on {VDD_SW}
   ...
   102643 instances of 135632 are not in the domain of their power pin's supply

The same happened on release 1.0's views of this build (102,643 of 135,563).

The new UPF
-----------

The delivered UPF is the same file for the three releases (the ECOs change only always-on
cells). ``PD_SW`` names 102,643 cells: 43,283 that both netlists hold, of which 36,252 are
named ``u_core.*`` and 7,031 are cells that the flow added in the fence (2,806 hold buffers,
2,021 load and slew repair buffers, 1,589 wire repair buffers, 164 rebuffering buffers, 13
cloned and split drivers, and the engine's clock tree of 388 buffers and 50 dummy loads), and 59,360 fill, decap and tap cells. The read-back passes on each
release's views: release 1.2 102,643 instances in ``PD_SW`` and 32,989 in ``PD_AON``, release 1.1 102,643 in ``PD_SW`` and 32,948
in ``PD_AON``, release 1.0 102,643 and 32,920, each instance on its domain's supply, 719
clamps on ``clamp_open``. ``read_upf`` still stops at ``upf_version`` (the ``tool:`` row).

``make handoff-check HANDOFF_FAULT=1`` on release 1.2's views, after run 34, failed in each of
its 14 parts. The UPF's part found both of its damages: the one cell whose power pin the
damaged power-aware netlist moves to ``VDD`` (``u_core.u_tx.ack_expected[0]_reg``, in ``PD_SW``
by the UPF), and the isolation sense turned high.

Run 33: make signoff
--------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in the same clone at commit b256627 from 10:04 to
11:30 (1 h 26 min), with the layouts of all three releases taken from their keys unchanged and
every hand-off view built anew (11 minutes). ``make`` ended with an error, from release 1.2's
signoff run and from the UPF read-back's ``tool:`` row.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - part
     - ended
     - result
   * - ``signoff run`` of the three configurations side by side, ``-j 5`` each
     - 10:54
     - release 1.0 **SIGNOFF PASS** (29 checks, ``rtl`` in 1,616 s); release 1.1 **SIGNOFF
       PASS** (30 checks, ``rtl`` in 2,114 s); release 1.2 **SIGNOFF FAIL**: its ``bench`` did
       not build, since the kernel's out-of-memory killer stopped Verilator (6.7 GB resident)
       while the three runs held the machine's 47 GiB, and ``goals`` then had no throughput
       figures. Its other 28 checks passed, ``rtl`` in 2,350 s and ``gatesim`` among them.
       The failed run wrote release 1.2's rows of ``runs/signoff.csv`` without the bench
       figures; that file was restored from the commit before run 34
   * - ``make signoff-rtl-alone``
     - 11:00
     - ``rtl`` of release 1.1 PASS in 336 s, of release 1.2 PASS in 305 s
   * - own checks on release 1.2's final netlist and database
     - 11:30
     - the same figures as run 32: scan shift through 24 chains (633 cycles), four-state reset
       and isolation (43,867 ``VDD_SW`` nets forced, 1,586 always-on flops and 285 outputs
       watched), SLVT 1.81%, utilization 53.40% placed and 55.10% final, the clock report, the
       wire checks (0, 437, 0, 372 and 0 nets rerouted), the router's full check (0 markers, of
       315 and 767 in the two tilings), ``make eco-erratum`` (109 cases), ``make r12-erratum``
       (53 of 53) and ``make eco-misses`` (none); the read-back of the views passes but for
       ``read_upf`` (1,866 figures of 654 ports within 5.0 ps of the flat timing at each
       corner, the largest -3.03 ps at SS; the UPF's stand-in as above)

Run 34: release 1.2 signed off again
------------------------------------

``signoff run signoff/lex_engine_1.2.toml --out build/signoff/release-1.2-b -j 8`` at commit
b256627 on run 33's builds, from 11:00 to 11:24 beside run 33's own checks, gave **SIGNOFF
PASS**: 31 checks passed (``rtl`` in 1,434 s, ``bench``, ``gatesim``, ``goals`` with 100% and
100% throughput, and ``record``, which compared 20 figures with ``runs/signoff.csv``). Memory in
use peaked at 31.6 GB.

Outcome
-------

The hand-off UPF now puts every instance of the delivered netlists in the domain of its power
pin's supply, and its read-back shows it. Releases 1.0 and 1.1 are signed off in one ``make
signoff`` (run 33, as in run 32), and release 1.2 by a run of its configuration alone on the
same builds (run 34). The three configurations side by side can need more memory than the
machine has; ``make signoff`` was left as it is.
