Run 36: the three releases in one make signoff at the head, and the tool rows tried again
=========================================================================================

``make signoff`` (no ``--record``, so ``record`` compared each release's figures with
``runs/signoff.csv``) ran at commit d0b56fb in the clone of runs 33 and 35, from 15:19 to 16:29
on 2026-12-27 (1 h 10 min). Since run 35 only a sentence of the interface specification
(Resets) changed, which no stage reads; the layouts are run 33's, taken from their keys
unchanged, and ``make handoff`` built every view of the three releases again. The run tried the
two ``tool:`` rows of the pending list again on signoff 1.6d and OpenROAD 26Q2, the versions of
run 35. It ended with an error, from the two UPF parts of each release's read-back alone.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - part
     - ended
     - result
   * - hand-off views of the three releases
     - 15:27
     - built again (8 minutes)
   * - ``signoff run`` of release 1.0, ``-j 8``
     - 15:42
     - **SIGNOFF PASS**, 30 checks (``rtl`` in 910 s, ``gatesim`` 620 s, ``record`` 20 of 20)
   * - ``signoff run`` of release 1.1, ``-j 8``
     - 16:02
     - **SIGNOFF PASS**, 31 checks (``rtl`` in 1,154 s, ``gatesim`` 924 s, ``record`` 20 of 20)
   * - ``signoff run`` of release 1.2, ``-j 8``
     - 16:24
     - **SIGNOFF PASS**, 31 checks (``rtl`` in 1,315 s, ``gatesim`` 1,084 s, ``record`` 20 of
       20); setup slack +14.463 ps, hold slack +2.973 ps, 93.85 mW, as in run 35
   * - own checks beside the three runs
     - 16:07
     - the router's full check 0 markers (of 315 and 767 in the two tilings), ``make
       eco-erratum`` (109 cases fail on release 1.0, as its erratum says), ``make r12-erratum``
       (53 of 53 listed cases fail on release 1.1), ``make eco-misses`` (none listed on release
       1.2), and the other own checks pass; the read-back of every release's views passes but
       for ``read_upf``
   * - ``make signoff-rtl-alone``
     - 16:29
     - ``rtl`` of release 1.1 PASS in 297 s, of release 1.2 PASS in 281 s

Memory in use, sampled every 30 seconds, peaked at 32.9 GB at 15:35, in release 1.0's run.

The tool rows
-------------

``read_upf`` stops at ``upf_version`` on ``lex_engine_pg.upf`` and on ``lex_engine.upf`` of each
release, as in run 35::

   upf: read_upf stops: invalid command name "upf_version"; of the file's 11 commands OpenROAD lacks 8: upf_version create_supply_port create_supply_net connect_supply_net create_supply_set add_port_state create_pst add_pst_state

The ``rtl`` check of releases 1.1 and 1.2 passed beside ``gatesim`` in the whole runs (1,154 and
1,315 s), as in runs 33, 34 and 35; its row stays open, since runs 26, 28, 30 and 32 failed it on
the same inputs.

Outcome
-------

The three releases have SIGNOFF PASS from one ``make signoff`` at the head of main. The UPF
views still do not read back in a UPF reader, which keeps ``make signoff`` ending with an error.
