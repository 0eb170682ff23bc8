Runs
====

One row for each run of the flow that decided something. Figures are from the run's own
reports: timing in ``func`` at SS (0.63 V, 100 C) with 5% OCV, 30 ps setup uncertainty and
ideal clocks with an estimated 250 ps insertion until the clock tree exists; from run 08 on,
the WNS, TNS and hold of a run that reached signoff are signoff's own, on the extracted layout
at every corner and mode. Hold, overflow and DRC count are empty until a run reaches the clock
tree, global route or the GDS; the DRC count is the router's markers (signoff's deck, which
judges only the rules that stock blocks keep, passed).

.. list-table::
   :header-rows: 1
   :widths: 6 16 12 10 10 8 9 7 10 12

   * - run
     - RTL / flow
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells
     - core util.
   * - 01
     - 8 threads, first netlist
     - global place (failed)
     -
     -
     -
     -
     -
     - 55,532 synth
     -
   * - 02
     - 8 threads
     - detailed place
     - -43.4
     - -146.6
     -
     -
     -
     - 61,258
     - 53.3%
   * - 03
     - 8 threads, tag stage re-timed
     - detailed place
     - -6.9
     - -182.5
     -
     -
     -
     - 60,516
     - 53.5%
   * - 04
     - 4 threads (commit adfb35e)
     - detailed place, IR estimate
     - -5.4
     - -5.4
     -
     -
     -
     - 56,203
     - 53.2%
   * - 05
     - 4 threads, clock tree and repair
     - clock tree (SS and FF)
     - +5.3
     - 0
     - +4.2
     -
     -
     - 60,330
     - 54.8%
   * - 06
     - as 05, global route
     - global route (failed)
     -
     -
     -
     - 25,907
     -
     - 60,330
     - 54.8%

   * - 07
     - column spread over a 28 um band, 30 um clock clusters, leaf split
     - global route
     - +6.1
     - 0
     - +7.0
     - 0
     -
     - 61,151
     - 55.1%
   * - 08
     - as 07 with 40 um clusters, detailed route, GDS, whole signoff run (commit 8d54383)
     - signoff (FAIL, 21 of 29 checks pass)
     - -23.0
     - -67.8
     - +3.4
     - 0
     - 0
     - 61,151
     - 55.1%
   * - 09
     - commit 56ccf1a flow: scan_out gate, -nofsm, tie repair, ICGx4, 20 ps setup margin
     - signoff (FAIL, 25 pass; slack, electrical, ir fail)
     - -14.4
     - -14.4
     - +4.9
     - 0
     - 0
     - 61,201
     - 55.0%
   * - 11
     - register file grid band, six VDD_SW bumps, IR estimate with the workload's activity
     - placement, IR estimate; signoff ``ir`` on run 09's routed database with the new grid
     - -1.8
     - -4.3
     -
     -
     -
     - 56,786
     - 53.6%
   * - 12
     - ECO round on the routed database of run 09, extraction in a session of its own
     - ECO route clean; flow's view, no signoff (1,016 untouched nets moved)
     - +15.1
     - 0
     - +7.9
     -
     - 0
     - 61,411
     - 55.0%
   * - 13
     - run 09's netlist, synthesis buffers removed, run 10's wire RC and margins, second slew
       repair, test pins free in repair
     - detailed route, extracted at SS in the flow
     - +33.1
     - 0
     - +10.0 (global route estimate)
     - 0
     - 0
     - 59,175
     - 55.1%
   * - 14
     - commit 3c1d741: register file grid band, sixth ``VDD_SW`` bump, project wire RC, second
       slew repair, 20 um tree clusters
     - clock tree (stopped: machine shut down)
     - -5.8 (placement)
     - -12.6
     -
     -
     -
     - 53,671
     - 53.4%
   * - 15
     - as 14, clean clone (route at 31cfaff, ECO round and signoff at 560e416)
     - signoff (FAIL only on stale pending rows; every class passes)
     - +14.5
     - 0
     - +3.0
     - 0
     - 0
     - 59,049
     - 55.1%
   * - 16
     - commit 9cc611f, the run of record: one ``make signoff`` on a clean clone
     - signoff (PASS, 29 checks); own checks pass but the UPF read-back
     - +14.5
     - 0
     - +3.0
     - 0
     - 0
     - 59,049
     - 55.1%
   * - 17
     - ECO round with the untouched wires held, on run 15's routed database with 157 threshold
       swaps
     - ECO route clean; flow's view, no signoff (520 nets rerouted, no untouched net moved)
     - +1.4
     - 0
     - +8.6
     -
     - 0
     - 59,185
     - 55.1%
   * - 18
     - ECO round with the held route of ``eco/held_route.tcl``, on run 16's routed database with
       60 threshold swaps
     - ECO route, full check adds no marker between nets; flow's view, no signoff (351 nets
       rerouted, no untouched net moved)
     - +1.2
     - 0
     - +8.6
     -
     - 0
     - 59,141
     - 55.1%
   * - 19
     - release 1.0 rebuilt by ``make signoff`` on a clean clone of commit e882254
     - SIGNOFF PASS (30 checks, record compared); final database byte for byte run 16's
     - +14.5
     - 0
     - +3.0
     - 0
     - 0
     - 59,049
     - 55.1%
   * - 20
     - release 1.1, the R1b ECO on a copy of run 19's build, stages by hand
     - ECO route in 5 rounds (437 nets rerouted, no untouched wire changed); signoff: equiv
       undecided on the full resynthesis, rebuilt Liberty differs; the rest passed but ``rtl``
       (not finished)
     - +14.5
     - 0
     - +2.5 (flow's view)
     -
     - 0
     - 59,069
     - 55.1%
   * - 21
     - release 1.1, ``make signoff`` at commit 2b8f84a on run 19's clone
     - SIGNOFF PASS on both configurations (29 and 30 checks); own checks pass but the UPF read-back
     - +14.5
     - 0
     - +3.0
     -
     - 0
     - 59,069
     - 55.1%
   * - 22
     - both releases, ``make signoff`` on a clean clone of b8488f3 from an empty build folder
     - SIGNOFF PASS on both configurations; databases byte-identical to run 21's; own checks pass but the UPF read-back
     - +14.5
     - 0
     - +3.0
     -
     - 0
     - 59,069
     - 55.1%
   * - 23
     - release 1.1's bench at commit 077158d (function checks only, on run 22's build)
     - bench, coverage, gatesim, mutants pass; ``test=presetn_power`` fails (S16, listed miss)
     -
     -
     -
     -
     -
     -
     -
   * - 24
     - router's full check on run 22's databases in two tilings (``eco/held_route.tcl``), by hand
     - full check 0 markers on both releases (325 and 312 in one tiling); release 1.1's rounds 1
       and 2 byte for byte
     -
     -
     -
     -
     - 0
     -
     -
   * - 25
     - release 1.2, the S16 ECO on a copy of run 22's build, make stages
     - ECO route in 1 round (372 nets, no untouched wire changed), no repair; signoff's physical
       checks pass; function checks fail on four cases of the first 1.2 bench
     - +14.5
     - 0
     - +3.0
     -
     - 0
     - 59,083
     - 55.1%
   * - 26
     - three releases, ``make signoff`` on a clean clone of 39e29b6 from an empty build folder
     - releases 1.0 and 1.1 byte-identical to run 22, release 1.2 to run 25; release 1.0 SIGNOFF
       PASS, release 1.1 fails ``rtl`` only (passes alone), release 1.2 stopped (first bench);
       own checks pass but the UPF read-back
     - +14.5
     - 0
     - +3.0
     -
     - 0
     - 59,083
     - 55.1%
   * - 27
     - release 1.2, ``signoff run --record`` at commit 24f88a5 on copies of run 26's builds
     - SIGNOFF PASS (30 checks); ``--release`` passed (31)
     - +14.5
     - 0
     - +3.0
     -
     - 0
     - 59,083
     - 55.1%
   * - 28
     - three releases, ``make signoff`` on a clean clone of 71da504 from an empty build folder
     - DEF and netlists identical to run 26; release 1.0 SIGNOFF PASS, releases 1.1 and 1.2 fail
       ``rtl`` only; own checks pass but the UPF read-back and the SIGPIPE of ``eco-erratum``
     - +14.5
     - 0
     - +3.0
     -
     - 0
     - 59,083
     - 55.1%
   * - 29
     - release 1.2's bench on six damaged copies of its RTL, ``make r12-faults`` at 074912a
     - every listed case fails (26 of 26); six bench checks seen to fail for the first time
     -
     -
     -
     -
     -
     -
     -
   * - 30
     - ``rtl`` of releases 1.1 and 1.2 on run 28's builds: whole runs with patience 8, then the
       check alone
     - release 1.2 fails in a whole run with patience 8 (stopped), passes alone in 478 s;
       release 1.1 passes alone in 464 s
     -
     -
     -
     -
     -
     -
     -
   * - 31
     - ``rtl`` of release 1.2 (and 1.0) on run 28's builds beside one other check or group at a
       time
     - slow path of small proofs in every run with ``gatesim`` beside ``rtl`` (31 to 35 min for
       release 1.2, then PASS), fast path in every run without it (PASS in 8 to 10 min, also
       under a load of 21)
     -
     -
     -
     -
     -
     -
     -
   * - 32
     - three releases, ``make signoff`` on a clean clone of 30eabab from an empty build folder,
       the signoff runs side by side
     - DEF and netlists identical to run 28; releases 1.0 and 1.1 SIGNOFF PASS, release 1.2
       SIGNOFF OPEN (``rtl`` on its tool row); ``rtl`` alone passes on releases 1.1 and 1.2; own checks pass but
       the UPF read-back; 4 h 18 min
     - +14.5
     - 0
     - +3.0
     -
     - 0
     - 59,083
     - 55.1%
   * - 33
     - three releases, ``make signoff`` at b256627 on layouts built from an empty build folder at
       8a783d1 (unchanged inputs), the UPF's ``PD_SW`` from the final database
     - releases 1.0 and 1.1 SIGNOFF PASS, release 1.2 SIGNOFF FAIL (``bench`` stopped by the
       out-of-memory killer, then ``goals``); the new UPF read-back passes on every release and
       fails on the old UPF; 1 h 26 min
     - +14.5
     - 0
     - +3.0
     -
     - 0
     - 59,083
     - 55.1%
   * - 34
     - release 1.2's configuration alone on run 33's builds, ``-j 8``
     - SIGNOFF PASS (31 checks, ``record`` compared)
     - +14.5
     - 0
     - +3.0
     -
     - 0
     - 59,083
     - 55.1%
   * - 35
     - three releases, ``make signoff`` at 771d53e on run 33's layouts, the three configurations one
       after another at 8 cores, a UPF for each delivered netlist
     - releases 1.0, 1.1 and 1.2 SIGNOFF PASS (30, 31, 31 checks, ``record`` compared); ``rtl``
       alone passes; own checks and the read-back of every release's views pass but
       ``read_upf``; 1 h 05 min, memory peak 38.6 GB
     - +14.5
     - 0
     - +3.0
     -
     - 0
     - 59,083
     - 55.1%
   * - 36
     - three releases, ``make signoff`` at d0b56fb on run 33's layouts (an interface specification
       sentence changed since run 35), the two ``tool:`` rows tried again
     - releases 1.0, 1.1 and 1.2 SIGNOFF PASS (30, 31, 31 checks, ``record`` compared); ``rtl``
       alone passes; own checks and the read-back of every release's views pass but
       ``read_upf``; 1 h 10 min, memory peak 32.9 GB
     - +14.5
     - 0
     - +3.0
     -
     - 0
     - 59,083
     - 55.1%

Records:

* `01-first-placement.rst`: the placer diverged at the first full netlist.
* `02-placed-timing.rst`: placed timing from 8 to 4 threads, and the paths that set it.
* `03-ir-estimate.rst`: the static IR estimate at placement, per net and per bump.
* `04-bench-and-mutants.rst`: the bench on the RTL and the first mutant run.
* `05-clock-tree.rst`: the clock tree by branch, the clamp enable tree, skew, latency and slew.
* `06-global-route.rst`: global routing overflows in the always-on column, and why.
* `07-column-spread.rst`: the always-on cells spread in two dimensions; global route without
  overflow; the clock tree on the new placement.
* `08-first-signoff.rst`: the first detailed route, GDS and whole signoff run, and the fixes
  for each failed check.
* `09-signoff.rst`: the whole signoff run of record, what fails in it, and the ECO round's
  attempts.
* `10-estimate-correlation.rst`: the global-route estimate of run 09's routed database against
  its extraction, the project's wire RC, and the repair margins that it calls for.
* `11-ir-grid.rst`: the IR drop at the scoreboard register files, the IR estimate brought
  into line with signoff's analysis, the grid band over the register files and the sixth
  VDD_SW bump.
* `12-eco-round.rst`: why the incremental ECO route broke (extraction in the same session), the
  round that routes only the changed nets, and the untouched wires that the router still moves.
* `13-flow-trials.rst`: the flow's changes tried on run 09's netlist to detailed routing, and the
  clock tree trials.
* `15-signoff.rst`: run 14 cut off, and run 15, the new flow from a clean clone through signoff,
  where every class passes.
* `16-signoff.rst`: run 16, the run of record, SIGNOFF PASS from one ``make signoff``.
* `17-eco-held-wires.rst`: the ECO round holds every untouched wire during its route, and the
  corner spacing that the router then leaves against them.
* `18-held-route.rst`: why the router leaves corner spacing against held wires, and the routing
  step that extends those line ends and checks the result in a separate session.
* `19-release-1.0-at-head.rst`: release 1.0 rebuilt at the head of main before the ECO, byte
  for byte run 16's database.
* `20-eco-r1b.rst`: the R1b ECO stage by stage: the failing case on release 1.0, the cone copy,
  the routing rounds, and the first sign-off of the ECO.
* `21-signoff.rst`: release 1.1 and release 1.0 signed off in one ``make signoff``.
* `22-signoff-clean.rst`: both releases rebuilt and signed off in one ``make signoff`` from an
  empty build folder, 2 h 55 min, byte for byte as run 21.
* `23-bench-cases.rst`: release 1.1's bench with the open cases of the snapshot review, and the
  fault it found at ``presetn`` (``iso_ack``, design review S16).
* `24-router-check.rst`: why the router's full check disagreed with the router (markers at its
  tile margins), and the check in two tilings.
* `25-eco-release-1.2.rst`: release 1.2's ECO developed stage by stage, the cone copy for two
  blocks and for flops that lose their reset, and its routing under the corrected check.
* `26-signoff-three-releases.rst`: runs 26 and 27, the three releases built in one ``make
  signoff``, release 1.1's ``rtl`` under load, and release 1.2 signed off.

* `28-signoff-one-piece.rst`: runs 28 and 30, one ``make signoff`` of the three releases, and
  the ``rtl`` check of the ECO releases, which fails in whole runs and passes alone.
* `29-r12-faults.rst`: the checks of release 1.2's bench that pass on release 1.1, seen to fail
  on six damaged copies of release 1.2 (``make r12-faults``).
* `31-rtl-check-path.rst`: the ``rtl`` check beside one other check at a time: its slow path
  comes with ``gatesim`` in the same run, and is a race against its own time-out.
* `32-signoff-one-piece.rst`: one ``make signoff`` with the three releases signed off side by
  side: releases 1.0 and 1.1 SIGNOFF PASS, release 1.2 SIGNOFF OPEN on its ``rtl`` tool row.
* `33-upf-domains.rst`: runs 33 and 34, the UPF's ``PD_SW`` written from the final database and
  its read-back against the power-aware netlist, ``make signoff`` with release 1.2's bench
  stopped by the out-of-memory killer, and release 1.2 signed off in a run of its own.
* `35-upf-each-netlist.rst`: a UPF for each delivered netlist and its read-back, failing on run
  33's views for the plain netlist, and the three releases signed off in one ``make signoff``
  with the configurations one after another.
* `36-signoff-at-head.rst`: the three releases signed off in one ``make signoff`` at the head
  of main after a change of the interface specification alone, and the two ``tool:`` rows
  tried again.

`signoff.csv` holds signoff's main figures of releases 1.0 and 1.1 from run 21, written again unchanged
by runs 22 and 26 (by `signoff run --record`, the rows named after each configuration), and
those of release 1.2 from run 27, which its `record` check compares later runs against.
