Run 35: a UPF for each delivered netlist, and the three releases in one make signoff
=====================================================================================

The hand-off delivers two netlists, ``lex_engine.v`` without the fill, decap and tap cells and
``lex_engine_pg.v`` with them, and one UPF served both. Its second element list of ``PD_SW``
named the 59,360 fill, decap and tap cells on ``VDD_SW``, which ``lex_engine.v`` does not hold,
so a tool that reads the plain netlist with that UPF finds 59,360 unresolved elements. The
read-back linked only ``lex_engine_pg.v`` and could not see it.

Since then ``make handoff`` writes a UPF for each netlist: ``lex_engine.upf`` for ``lex_engine.v``
with one element list (the 43,283 cells on ``VDD_SW`` that both netlists hold), and
``lex_engine_pg.upf`` for ``lex_engine_pg.v`` with that list and the list of fill, decap and tap
cells. The read-back reads each pair. The plain netlist has no supply pins, so its instances
take the power and ground nets of the instance of the same name in ``lex_engine_pg.v``, which
the power-aware reading writes to a table first. ``make signoff`` now runs the three signoff
configurations one after another at 8 cores each, with the project's own checks beside them, and
reads back the views of all three releases.

The check before the mend
-------------------------

On release 1.2's views of run 33 (one UPF with both element lists; the views kept from run 33's
build), the new reading of ``lex_engine.upf`` with ``lex_engine.v`` fails::

   59360 elements are no instance of the netlist: FILLER32_2 FILLER32_19 FILLER32_41 ...
   upf: stand-in reading of lex_engine.upf with lex_engine.v finds 1 faults (PD_AON 11017 on VDD, PD_SW 43283 on VDD_SW)

The reading of ``lex_engine_pg.upf`` fails there too, since run 33's views have no such file; it
wrote its table of power nets before stopping.

Builds
------

The layouts are run 33's (``runs/33-upf-domains.rst``), kept in the build folder of that clone
and taken from their keys unchanged: no input of a layout stage changed. ``make handoff`` built
every view of the three releases again. The netlists of release 1.2 equal run 33's byte for
byte, and ``lex_engine_pg.upf`` equals run 33's ``lex_engine.upf`` but for its comment lines.

A first start of ``make signoff`` at commit a9a55b4 was stopped after its first minutes: the
list of configurations was expanded before release 1.2's configuration was defined, so its run
would have had none. Commit 771d53e expands the list when the recipe runs.

Run 35: make signoff
--------------------

``make signoff`` (no ``--record``, so ``record`` compared each release's figures with
``runs/signoff.csv``) ran in the same clone at commit 771d53e from 12:27 to 13:32 on 2026-12-27 (1 h 05 min). It
ended with an error, from the two UPF parts of the read-back alone (``read_upf``, the ``tool:``
row).

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - part
     - ended
     - result
   * - hand-off views of the three releases
     - 12:27
     - built in the first start (12:14 to 12:23) and kept
   * - ``signoff run`` of release 1.0, ``-j 8``
     - 12:44
     - **SIGNOFF PASS**, 30 checks (``rtl`` in 1,016 s, ``gatesim`` 755 s, ``record`` 20 of 20)
   * - ``signoff run`` of release 1.1, ``-j 8``
     - 13:03
     - **SIGNOFF PASS**, 31 checks (``rtl`` in 1,135 s, ``gatesim`` 852 s, ``record`` 20 of 20)
   * - ``signoff run`` of release 1.2, ``-j 8``
     - 13:26
     - **SIGNOFF PASS**, 31 checks (``rtl`` in 1,382 s, ``gatesim`` 1,121 s, ``bench``, ``goals``
       with 100% and 100% throughput, ``record`` 20 of 20)
   * - own checks beside the three runs
     - 13:09
     - the same figures as run 33: scan shift through 24 chains (633 cycles), four-state reset
       and isolation (43,867 ``VDD_SW`` nets forced, 1,586 always-on flops and 285 outputs
       watched), SLVT 1.81%, utilization 53.40% placed and 55.10% final, the clock report, the
       wire checks, the router's full check (0 markers, of 315 and 767 in the two tilings),
       ``make eco-erratum`` (109 cases), ``make r12-erratum`` (53 of 53) and ``make eco-misses``
       (none); the read-back of every release's views passes but for ``read_upf`` (below)
   * - ``make signoff-rtl-alone``
     - 13:32
     - ``rtl`` of release 1.1 PASS in 324 s, of release 1.2 PASS in 319 s

Memory in use, sampled every 20 seconds, peaked at 38.6 GB at 13:07, early in release 1.2's run,
while ``make eco-erratum`` built its bench beside it at 8 cores; during release 1.0's run, with
the own checks and the damaged copy's read-back beside it, it peaked at 31.5 GB. In run 33 the
three runs side by side had needed more than the machine's 47 GiB.

The read-back of each pair
--------------------------

.. list-table::
   :header-rows: 1

   * - release
     - ``lex_engine_pg.upf`` with ``lex_engine_pg.v``
     - ``lex_engine.upf`` with ``lex_engine.v``
   * - 1.2
     - 135,632 instances: 102,643 in ``PD_SW``, 32,989 in ``PD_AON``
     - 54,300 instances: 43,283 in ``PD_SW``, 11,017 in ``PD_AON``
   * - 1.1
     - 135,591: 102,643 and 32,948
     - 54,286: 43,283 and 11,003
   * - 1.0
     - 135,563: 102,643 and 32,920
     - 54,266: 43,283 and 10,983

Each reading has each instance on its domain's supply, every element an instance of its
netlist, and 719 clamps on ``clamp_open``. ``read_upf`` still stops at ``upf_version`` on both
files (the ``tool:`` row), so both UPF parts of ``make handoff-check`` end with an error, in
every release; every other part passes.

``make handoff-check HANDOFF_FAULT=1`` on release 1.2's views of run 35 failed in each of its 15
parts. Both UPF parts found the isolation sense turned high and the cell that the damaged
power-aware netlist moves to ``VDD`` (``u_core.u_tx.ack_expected[0]_reg``, in ``PD_SW`` by the
UPF); the plain reading took that cell's supply from the damaged power-aware netlist, and found
as well the SRAM ``u_core.u_chk.u_sb1.u_macro`` that the damaged plain netlist lacks.

Outcome
-------

The three releases have SIGNOFF PASS from one ``make signoff``. Each delivered netlist reads
with its own UPF with no unresolved element and
every instance in the domain of its power pin's supply, by the stand-in reading; no UPF reader
installed reads the files, which keeps ``make signoff`` ending with an error. ``rtl`` passed
beside ``gatesim`` in all three runs, so its ``tool:`` rows rest on the earlier runs where it did
not.
