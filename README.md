# Dojran-LEX

Dojran-LEX is the frame-retry traffic engine for one port of a memory-link exerciser. The block,
`lex_engine`, plays the host or the memory module on an eight-lane serial link that carries
64-byte frames with a CRC-32 and go-back-N retry, at one frame every two cycles of a 1.0 GHz link
clock in each direction (256 Gb/s each way). Scripts run traffic threads of tagged reads and
writes, a fault injector corrupts or drops chosen frames, and a checker matches every completion
to its tag and compares read data with PRBS-31. It is one flat ASAP7 block with nine SRAM macros
and two supplies: the always-on VDD (APB registers, script and error-log SRAMs, power sequencer)
and the switched VDD_SW (the engine), which a board switch cuts between test runs.

![Routed lex_engine, release 1.2, run 25](doc/images/route.png)

The specification is `doc/plan.rst` (architecture, pipeline, floorplan, budgets) with
`doc/interface.rst` (ports, frames, link protocol, registers, power and resets), the protocol model
check is `doc/model_check.rst`, the design review tables are `doc/design_review.rst`, and the
notes for chip integration are `doc/integration.rst`.

## Status

Three releases stand at the head of main. **Release 1.0** is the block as first signed off (run
16, commit 9cc611f). **Release 1.1** is an ECO on release 1.0's final database that fixes review
finding R1b, a counter snapshot cut by a reset that left zeros in `COUNT` with
`IRQ_STATUS.snap_error` clear (`doc/interface.rst`, Snapshot handshake and Release 1.0 erratum).
**Release 1.2** is an ECO on release 1.1's final database that fixes design review S16, `iso_ack`
high in the first two pclk cycles of `presetn` while the clamps may be open, and the other faults
of its class (`doc/design_review.rst`, Review of the reset class and Reading of the release 1.2
change; `doc/interface.rst`, Resets and its Release 1.0 and 1.1 errata). Release 1.0's RTL and
build scripts and release 1.1's patches are unchanged, so `make` still rebuilds both earlier
databases. Each ECO is a set of scripts on the earlier release's final database, with its RTL and
bench changes as patches that make applies to a copy (`eco/*.patch` for release 1.1, then
`eco/1.2/*.patch` for release 1.2), and has a sign-off configuration of its own
(`signoff/lex_engine_eco.toml`, `signoff/lex_engine_1.2.toml`) with the same locked limits, a
`[frozen]` table and its own targets.

| release | commit | run | sign-off | what it is |
|---|---|---|---|---|
| 1.2 | d0b56fb | run 36 (`runs/36-signoff-at-head.rst`), one `make signoff` with the other two on layouts built from an empty build folder (run 33); first run 27 at 24f88a5 (`runs/26-signoff-three-releases.rst`) | SIGNOFF PASS (31 checks, `record` against run 27's figures), `--release` passed in run 27 (31) | release 1.1 with the S16 fix and its class, by ECO; not PASS in the whole runs 32 (`rtl`, a `tool:` row) and 33 (`bench` stopped by the out-of-memory killer) |
| 1.1 | b8488f3 | run 22 (`runs/22-signoff-clean.rst`), from an empty build folder | SIGNOFF PASS, `--release` passed | release 1.0 with the R1b fix, by ECO; first signed off and released in run 21 (commit 2b8f84a), whose database run 22 rebuilt byte for byte; `rtl` failed in runs 26 and 28 and passed alone; SIGNOFF PASS again in the one `make signoff` of runs 32, 33, 35 and 36 |
| 1.0 | 9cc611f | run 16 (`runs/16-signoff.rst`) | SIGNOFF PASS, `--release` passed | the first sign-off; rebuilt at the head of main in runs 19, 21, 22 and 26 byte for byte, and in runs 28 and 32 with identical DEF and netlist, and in run 33 with its recorded figures unchanged; SIGNOFF PASS in the one `make signoff` of runs 32, 33, 35 and 36 |

**The three releases are signed off in one `make signoff`** (run 36,
`runs/36-signoff-at-head.rst`): `make signoff` at commit d0b56fb, on the layouts that run 33 built
from an empty build folder at commit 8a783d1 in the same clone (no input of a layout stage differs
between the two commits), gave release 1.0 **SIGNOFF PASS** (30 checks), release 1.1 **SIGNOFF
PASS** (31) and release 1.2 **SIGNOFF PASS** (31), each with `record` comparing its figures with
`runs/signoff.csv`. `make signoff-rtl-alone` passed, and the project's own checks passed on
release 1.2's final netlist and database, with the read-back of every release's views, except
OpenROAD's `read_upf`, which cannot read the UPF (a `tool:` row): `make signoff` therefore ended
with an error, and **the UPF views are not signed off by a UPF reader**. The plain reading of each
UPF with its netlist stands in and passes. Run 35 at commit 771d53e gave the same. The commits
after d0b56fb change records, the README and the pending list.

**RTL freeze** is declared at commit 1451fb6. One change followed it, at commit 894883e, for
finding R1 of the review of the built design, with its reason in the commit and in
`doc/design_review.rst`. Release 1.1 changes the RTL only through `eco/rtl.patch`, and release 1.2 through
`eco/1.2/rtl.patch` after it. The outline is
frozen in the floorplan settings: die 221.184 x 138.24 um, core 219.024 x 136.08 um.

Closed:

- The specification, the design review tables and the protocol model check (`make model`; both
  Murphi models pass, run outside CI).
- The full-size RTL (four threads, 50,381 cells at synthesis) and its self-checking bench of 12
  runs, written from the specification, passing through signoff on the RTL and on the
  synthesized and final netlists (`gatesim`); mutants and coverage pass, in every release.
- The flow from RTL to GDS: synthesis, scan swap and stitching (24 chains), the floorplan with
  the `VDD_SW` fence and the always-on L, the power grid to M9, placement, the clock tree, global
  route without overflow, detailed route with no marker, the ECO round, fill, the GDS and the
  hand-off views.
- The R1b ECO (runs 20 and 21): the specification amended and read by a reader who had no part
  in the change (twelve findings, two serious, fixed before the patch: design review, Review of
  the snapshot fix); a bench of 473 cases that cut every clock-crossing transfer with each reset
  in each pclk cycle, which fails on release 1.0 (`make eco-erratum`: 47 snapshot cases) and
  passes on release 1.1; the changed registers' cones copied into release 1.0's database by
  register name (63 cells added, 43 removed, three flops on scan chain 23), routed with every
  other wire held (437 nets rerouted, no untouched wire changed), no repair needed, and the
  routing step's corner-spacing markers against held wires found and fixed (runs 18 and 20).
- Release 1.1's bench with the cases that the review of the snapshot fix had left without a
  test (S5, S8, S10), reads of `STATUS` back to back, and the `presetn` power-down (S13, S14):
  554 judged cases in 12 runs pass on release 1.1 with gate simulation, coverage and mutants (50
  caught, none surviving), and 116 fail on release 1.0 (run 23). One more run fails on both
  releases (S16), which release 1.2 fixes.
- The release 1.2 ECO (runs 25 and 26): the reset class audited in both clock domains (twelve
  rows, seven faults), the specification amended and read by a reader who had no part in the
  change (nine findings, two serious, fixed before the layout), and the patch copied into
  release 1.1's database by register name: 46 cells added and 32 removed in `u_csr` and `u_pwr`,
  the 22 synchronizer flops that lose their reset kept with their reset pin tied off, two new
  flops on scan chain 23, 372 nets routed in one round with every other wire held, no repair.
- The router's full check and the router agree (run 24, `runs/24-router-check.rst`). The 325
  markers on release 1.0's routed database and the four added on release 1.1 came from the
  checker's tiles, which load a via but not the wire to its stacked neighbour where their 2 um
  margin cuts between them. The held route's check runs in two tilings half a tile apart and
  keeps the markers both find: 0 on release 1.0, 1.1 and 1.2. Release 1.1's routing rounds keep
  the single tiling they were routed with and rebuild byte for byte.
- The hand-off Liberty views give each output its earliest arrival as well as its latest, in an
  early view per corner (`handoff/lex_engine_<corner>_early.lib`), and the read-back judges
  setup and hold of every port against the flat timing within 5 ps.
- CI runs in three parts side by side and takes 10 to 18 minutes (below).
- Timing, slew and IR pass in every mode and corner in all three releases (see the table below).
- The release 1.2 bench: `test=presetn_power` joined the judged runs (merged into
  `test=clocks`, since the locked limits allow 12 runs), and `presetn` at its minimum length in
  each step of the power handshake with `clk_link` running and stopped, each fault of the class
  audit and each finding of the reading has cases; 53 of them fail on release 1.1 (`make
  r12-erratum`), all pass on release 1.2's RTL and final netlist, with 30 of 30 mutants caught.
- The project's own checks on the newest release's final netlist and database, each seen to
  fail on a damaged input (`TESTS_FAULT=1`, `HANDOFF_FAULT=1`): scan shift, four-state reset and
  isolation, SLVT share, utilization, the clock report, the ECOs' wire checks, and the
  read-back of the hand-off views (`HANDOFF_FAULT=early` too).
- The checks of release 1.2's bench that pass on release 1.1 too (the R + 9 bounds, `iso_req`
  in a power-up, the clamps opening at E+0, the forced-off case with `clk_link` running, the
  snapshot at W+63 and W+65) were seen to fail on six damaged copies of release 1.2's RTL (run 29,
  `make r12-faults`, `runs/29-r12-faults.rst`). Each other new check was seen to fail on release
  1.1 or on a damaged scratch copy of the sequencer.
- The hand-off UPF puts every instance of each delivered netlist in the domain of its power
  pin's supply, with a UPF for each netlist: `make handoff` writes `PD_SW`'s elements from the
  final database, every cell whose power pin is on `VDD_SW` by its netlist name, into
  `lex_engine.upf` for `lex_engine.v` (43,283 cells in each release: 36,252 of the engine's cells
  and 7,031 clock tree, hold and repair cells that the flow added in the fence) and into
  `lex_engine_pg.upf` for `lex_engine_pg.v` (those and the 59,360 fill, decap and tap cells that
  only it holds). The read-back checks each pair: every element an instance of that netlist,
  and every instance's domain by the UPF against the net on its power pin (for the plain
  netlist, the net of its namesake in the power-aware one), with no exemption by name. It passes
  on the views of all three releases and fails on release 1.2's views of run 33 for the plain
  netlist, where one UPF also named the fill, decap and tap cells (run 35).
- `make signoff` runs the three signoff configurations one after another at 8 cores, with the
  own checks beside them, and fits the machine's memory (run 35: peak 38.6 GB of 47 GiB).

Open:

- The `rtl` check of the two ECO releases is a `tool:` row in `signoff/pending`: its verdict
  on one netlist and RTL hangs on which other checks share its run. Beside `gatesim` it takes a
  slow path of many small proofs and, where that outlasts its own time-out, fails on an
  optimised second reading with 328 registers unmatched (releases 1.1 and 1.2 in run 28, release
  1.2 in runs 30 and 32, release 1.1 in run 26), on inputs that pass it in a run of the check
  alone; run 31 (`runs/31-rtl-check-path.rst`) traced the slow path to `gatesim` in the same run.
  `make signoff-rtl-alone` (the command's own `rtl` check, each ECO configuration in a run of its
  own) stands in, and `make signoff` runs it. In runs 33, 35 and 36 every `rtl` check passed beside
  `gatesim` (release 1.2 in 1,315 s in run 36), so the three releases have SIGNOFF PASS from one
  `make signoff`; a later whole run may still end SIGNOFF OPEN on that row.
- The UPF views do not read back in the only UPF reader installed, OpenROAD's `read_upf`, which
  lacks 8 of each file's 11 commands (`signoff/pending`, a `tool:` row, so `make handoff-check`
  and with it `make signoff` end with an error). Tried again in runs 21, 22, 26, 31, 33, 35 and 36
  (OpenROAD 26Q2). A plain reading of each UPF with its netlist stands in and passes (above).
- `VDD_SW` drops 2.02% at the workload's power in releases 1.1 and 1.2, 0.02 points over the
  2.0% that the grid was designed for (signoff's limit of 2.4% is met; 2.52% at 1.25 times the power, against 3%).
- The global-route estimate with the project's wire RC, fitted on run 09, misses its own bounds
  on run 15's routed database (`make rc-correlation`: total wire capacitance 9.8% over the
  extraction, bound 3%). The repair margins absorbed it.
- The ECOs' signoff netlists (`files.synth`) are the earlier release's with the patched blocks
  resynthesized (`u_csr` for release 1.1, `u_csr` and `u_pwr` for release 1.2), not a synthesis
  of the whole patched RTL: the latter remaps the untouched blocks' CRC trees into equal gates
  that `equiv` left undecided (128 registers, run 20). The `rtl` check compares each final
  netlist with its patched RTL itself.
- The release 1.1 bench sees `snap_busy` at every second pclk edge at most, since an APB read
  takes a setup and an access cycle. Reads back to back at even and odd edges and the `irq` pin
  place its fall and the set of `snap_error` to the edge, but no single snapshot is seen at every
  edge, and each cut still takes one point in its pclk cycle. In release 1.1's bench the
  `presetn` case in mid-traffic (`test=clocks`) is satisfied by the S16 pulse alone; release
  1.2's bench judges `iso_ack` at every pclk edge against the TX pins.
- Weaknesses of release 1.2's bench: the bench sees the clamps only through the TX pins and
  through `STATUS.domain_on`, read at every second edge from about R + 2, so the one link cycle
  between link idle and a closure is not resolved; stopped-clock rows are judged at chosen
  offsets, not in every cycle; the settle and power-up boundary cases P+14 to P+17 accept either
  outcome; the short `pwr_good` pulse cases accept `iso_ack` high by P+26, looser than the third
  edge after the closure; the snapshot-timeout case depends on a search that places the
  acknowledge, and reports when it cannot; `IRQ_STATUS.forced` is not judged with
  `IRQ_ENABLE.forced` set at edges 1 and 2. The power-up cases at P+21 to P+23 take their path
  from `iso_ack` itself, so they pass a copy that holds `iso_ack` high through a short opening of
  the clamps (seen in run 29). The R + 9 bound cannot tell a power-down asked for at R + 4 from
  one at edge 3, and both meet it; on release 1.2 the mid-traffic case reads `domain_on` 0 first
  at R+8, one edge inside it.
- Weaknesses of the own checks: the reset simulation applies each reset alone from the known
  state that the previous step left, and clamp switching with skew is not simulated.

## Targets and results

Figures are signoff's for release 1.2, from run 35 (`runs/35-upf-each-netlist.rst`: `make signoff`
at commit 771d53e on run 33's builds; runs 27, 34 and 36 gave the same), unless another source is named. Release
1.1's are in the run 22 record and beside release 1.2's in the run 26 record, release 1.0's in
`runs/16-signoff.rst`. `runs/README.rst` has the table of runs.

| target | limit | measured (release 1.2) | where |
|---|---|---|---|
| setup, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty, all modes | slack at least 0 | +14.5 ps (`func`, `domain_off`), +3,901 ps (`scan_shift`); release 1.1's +14.5 ps kept | signoff `slack` |
| hold, SS, TT and FF, all modes | slack at least 0 | +3.0 ps at FF (+12.5 ps at TT, +26.5 ps at SS), as release 1.1 | signoff `slack` |
| clocks: PHY port registers from their mean, clock-pin slew at TT | 50 ps; 60 ps | 24.6 ps worst; 44.8 ps | signoff `clocks` |
| slew, capacitance | Liberty limits (320 ps; 23.04 fF) | 267 ps worst at SS; 18.8 fF at FF; no pin over | signoff `electrical` |
| throughput (`bench_tx_rate_pct`, `bench_rx_rate_pct`) | at least 99.9 | 100, 100 | signoff `goals` |
| NAK on the TX pins after a CRC error | within 12 cycles | 7 cycles worst | bench monitor, signoff `bench` (run 22) |
| tag verdict | within 8 cycles | a closed tag is used again 12 to 13 cycles after its completion's beat 0, limit 15 (8 for the verdict and 7 for the issue path) | bench, signoff `bench` (run 22) |
| static IR at the workload's power | 2.4% each net | `VDD` 1.23%, `VDD_SW` 2.02%, `VSS` 1.89% | signoff `ir` |
| static IR at 1.25 times the workload's power | 3% each net | 1.54%, 2.52%, 2.37% (drop scaled with the current) | from signoff `ir` |
| power in the workload's window | reported | 93.8 mW (71.9 mW SRAMs, an estimate) | signoff `power` |
| die area, aspect | at most 30,900 um2; 1.58 to 1.62 | 30,576 um2; 1.60 | signoff `goals` |
| ECO: cells added, cells removed, nets rerouted | at most 53, 32 and 500, set from the synthesized patch (`signoff/lex_engine_1.2.toml`) | 46, 32, 381 | signoff `frozen`, `goals` |
| ECO: ports, pins, pin order, outline, placement, clock tree of release 1.1 | unchanged but the 32 swept cells and 2 new registers | pass | signoff `frozen` |
| ECO: untouched wires | as in release 1.1 | 0 nets changed (372 routed, 32 removed) | `make r12-patch-wires`, `make eco-wires` |
| router's full check of the final database | no marker | 0 (in two tilings, run 35) | `make eco-full-check` |
| mutants, coverage | signoff's bars | 30 of 30 and 20 of 20 control mutants caught (1 equivalent); 98.6% of lines, 98.4% of branches | signoff `mutants`, `coverage` |
| SLVT share of cells | at most 32% | 1.81% (985 of 54,291 cells, taps and fill not counted) | `make slvt-share` (run 35) |
| utilization of the core | 53%, allowed 52% to 60% | 53.40% placed, 55.10% final (cells, taps and macros) | `make util-check` (run 35) |
| DRC, LVS | no class beyond a stock block's; pins on their nets | pass (the kit has no LVS deck: metal traced to pins) | signoff `drc`, `lvs` |
| cells | about 48,000 planned | 50,381 at synthesis (release 1.0; the signoff netlist of release 1.2 has 50,402); 54,291 placed without taps (59,083 with the 4,792 taps) | signoff `size`, flow |

The project's own checks on release 1.2's final netlist and database, in run 35 (the same figures as in
runs 26, 28, 32, 33 and 36):

| check | what it judges | result |
|---|---|---|
| `make scan-sim` | a shift through all 24 chains, every flop in order, outputs through the clamps and the `scan_en` gate | pass (633 shift cycles at 10 ns; chain 23 now 593 flops) |
| `make xreset-sim` | four-state: no control output unknown after both resets from an unknown start, then through `presetn` alone and `link_rst_n` alone, each cutting a start frame | pass |
| `make iso-sim` | four-state: every `VDD_SW` net unknown through an ordered power-down, a sudden one and each power-up, every `VDD_SW` flop unknown at power-up; no unknown at an always-on flop or an output, link idle on the TX pins through the off time | pass (43,867 `VDD_SW` nets forced, 1,586 always-on flops and 285 outputs watched) |
| `make slvt-share` | SLVT at most 32% of cells | pass, 1.81% |
| `make util-check` | utilization of the core from cells, taps and macros, 52% to 60% | pass, 53.40% placed, 55.10% final |
| `make clock-report` | skew by domain and branch (own bound 60 ps a branch), port registers, clock-pin slew at TT | pass: always-on `clk_link` flops 26.4 ps at SS, engine branch 41.4 ps, PHY port registers within 23.3 ps of their mean, slew 44.8 ps |
| `make eco-wires`, `make eco-patch-wires`, `make r12-patch-wires` | wires of the nets that release 1.0's ECO round, the two ECOs' routing rounds and their repair rounds did not route are as they were | pass (0, 437, 0, 372 and 0 nets rerouted, no other wire changed) |
| `make eco-full-check` | the router's full check of release 1.2's final database in two tilings | pass, 0 markers (315 and 767 in the single tilings) |
| `make handoff-check` | each hand-off view read back in the tool that takes it, on the views of each release | fail on `read_upf` only (tool row, tried again); the stand-in reading of each UPF puts each instance of its netlist in the domain of its power pin's supply, every element an instance of that netlist (release 1.2: `lex_engine_pg.v` 135,632 instances, 102,643 in `PD_SW` and 32,989 in `PD_AON`; `lex_engine.v` 54,300, 43,283 and 11,017); Liberty port timing within 5.0 ps of the flat timing for the late and early figure of every port (1,866 figures of 654 ports) at SS, TT and FF, every other view passes |
| `make eco-erratum` | release 1.0's RTL under release 1.1's bench must fail the counter snapshot cases | pass: 109 snapshot cases fail on release 1.0 |
| `make r12-erratum` | release 1.1's RTL under release 1.2's bench must fail each listed case that tests the fix | pass: 53 of 53 fail on release 1.1 (run 32; run 26 ran the first bench's list, 44 of 44) |
| `make signoff-rtl-alone` | signoff's `rtl` check of releases 1.1 and 1.2, each configuration in a run of its own on the current builds (the stand-in of their `tool:` rows); fails unless each run prints the check's PASS line (seen to fail on run 28's output of release 1.1) |
| `make eco-misses` | the bench runs listed as misses of the newest release | none listed on release 1.2 |

## Building and testing

The test command, run by CI on every landing, is

    make ci

It runs three parts side by side, each a make of its own at pinned thread counts that add up to
the machine's 15 cores, prints their logs in order once all have ended, and fails if any part
failed: release 1.0's function (the reference model's self-test, the documents through docutils,
and `signoff run signoff/lex_engine.toml --only lock,design,bench,mutants,coverage`, the
self-checking bench on the RTL, its mutants and its coverage); the benches of the patched copies
of releases 1.1 and 1.2 (`signoff run ... --only lock,design,bench` on each,
`ci_patched` in the Makefile lists them); and the flow through synthesis, scan, floorplan, power
grid and placement (which fails on an unconstrained endpoint, a constraint that matches nothing,
an illegal macro or an unconnected supply), followed side by side by the floorplan check against
the floorplan and scan targets, `signoff run --early` on the placed database and the project's
own scan, reset, isolation and SLVT checks on the placed netlist. A clean run took 14 minutes on this machine (clean clone of commit
82b2e7f, 845 s, beside three other signoff and bench runs), against 28 minutes when its parts
ran one after another (commit 7f5a33e) and 10 minutes with the parts side by side before release
1.2's bench joined them (commit 4182469, 611 s, also beside other work). On a quiet machine a
clean clone of commit 80843e4 took 18 minutes (the patched benches' part 1,065 s, the flow's 749 s
and release 1.0's function checks 475 s).

The whole sign-off is

    make signoff

It rebuilds release 1.0 from a clean checkout to GDS (synthesis, floorplan, placement, clock
tree, global and detailed route, the ECO round, fill, GDS), then release 1.1 on its final
database and release 1.2 on release 1.1's (for each, the patched copy and its synthesis, the cone
copy, the routing rounds, extraction, the repair round, fill, GDS), builds the hand-off views of
all three (into `build/handoff-1.0/`, `build/handoff-1.1/` and, for release 1.2,
`build/handoff/`), runs `signoff run` on the three releases one after another at 8 cores each
and, beside them, the project's own checks on release 1.2's final netlist and database, the
clock report, the ECOs' wire checks, the router's full check of release 1.2's final database,
the read-back of the hand-off views of all three releases, `make eco-erratum`, `make
r12-erratum` and `make eco-misses`, then `make signoff-rtl-alone` (the `rtl` check of each ECO
release in a run of its own, the stand-in of its `tool:` row), and fails at the end if any part
failed. `SIGNOFF_FLAGS=--record` makes the runs write `runs/signoff.csv`. From an empty build folder
the whole of it took 4 h 18 min on this machine in run 32: 78 minutes for release 1.0's stages
(a CI check ran beside them), 34 for release 1.1's, 21 for release 1.2's, 16 for the views, 54
for the three signoff runs side by side, 7 for `make signoff-rtl-alone` and 48 for the
own checks. Run 28, with the signoff runs partly one after another, took 4 h 41 min. On the
machine of run 33 the layout stages of the three releases took 50, 24 and 20 minutes. In run 35
`make signoff` on those builds, with the signoff runs one after another, took 1 h 05 min after
the views (built in 9 minutes): 17, 19 and 23 minutes for the three signoff runs, with the own
checks beside them (42 minutes), then 5 for `make signoff-rtl-alone`; memory in use peaked at
38.6 GB. Run 36 took 1 h 02 min after the views (8 minutes): 15, 20 and 22 minutes for the
signoff runs, the own checks beside them 40, then 5; peak 32.9 GB. In run 33 the three signoff
runs side by side needed more than the machine's 47 GiB.

Other targets:

| target | what it does |
|---|---|
| `make place` | synthesis, scan swap and stitching, floorplan, grid, placement (`build/lex_engine/place.odb`) |
| `make cts`, `make grt`, `make route`, `make final` | the clock tree, global route, detailed route, and fill with the final views and the GDS |
| `make eco` | the ECO round on the routed database: repair on the extracted wires, legalization of new and changed cells only, routing of the changed nets only; a clean database goes on unchanged (`make final LEX_ECO=0` skips it) |
| `make eco-wires` | fails if the ECO round changed the wires of a net that it did not touch |
| `make eco-src`, `make eco-bench` | release 1.1's patched copy in `build/eco/src` (`eco/*.patch` on a copy of `rtl/`, `tb/` and `design.json`), and its bench through signoff |
| `make eco-synth`, `make eco-netlist` | synthesis of the patched copy, and the signoff netlist of release 1.1 (release 1.0's, with `u_csr` resynthesized) |
| `make eco-patch`, `make eco-round`, `make eco-final` | release 1.1 on release 1.0's final database: the cone copy and routing rounds, extraction and the repair round, fill and the GDS, in `build/eco/lex_engine` |
| `make eco-patch-wires` | fails if the ECO's routing rounds changed the wires of a net that they did not route |
| `make eco-erratum` | release 1.0's RTL under release 1.1's bench; fails unless the counter snapshot cases fail there |
| `make r12-src`, `make r12-bench`, `make r12-synth`, `make r12-netlist` | release 1.2's patched copy in `build/release-1.2/src` (release 1.1's patches, then `eco/1.2/*.patch`), its bench through signoff, its synthesis, and its signoff netlist (release 1.1's, with `u_csr` and `u_pwr` resynthesized) |
| `make r12-patch`, `make r12-round`, `make r12-final`, `make r12-patch-wires` | release 1.2 on release 1.1's final database with release 1.1's ECO scripts, in `build/release-1.2/lex_engine`, and the check that its routing rounds held every other wire |
| `make r12-erratum` | release 1.1's RTL under release 1.2's bench; fails unless each of the 53 listed cases that test the fix fails there |
| `make r12-faults` | release 1.2's bench on six damaged copies of its RTL (`eco/1.2/faults/`); fails unless each listed case fails with its text |
| `make eco-full-check` | the router's full check of one database (`LEX_CHECK_ODB`) in two tilings, as the held route runs it; fails on any marker |
| `make eco-misses` | the bench runs listed as misses of the newest release, through signoff's bench on its patched copy; none is listed on release 1.2 |
| `make handoff`, `make handoff-check`, `make handoff-update` | the hand-off views into `build/handoff/` (`LEX_BUILD=build/eco/lex_engine` for release 1.1, `LEX_BUILD=build/release-1.2/lex_engine` for release 1.2, the default for release 1.0; `HANDOFF_OUT` moves them), their read-back (`HANDOFF_FAULT=1` on a damaged copy, `HANDOFF_FAULT=early` with one early arc removed), and the copy of the text views into `handoff/`. The committed views are release 1.2's, a late and an early Liberty view per corner among them; release 1.0's and 1.1's are rebuilt by `make handoff HANDOFF_OUT=build/handoff-1.0` and `make handoff LEX_BUILD=build/eco/lex_engine HANDOFF_OUT=build/handoff-1.1`, and their LEF, bump map and pin order equal release 1.2's |
| `make port-slack` | worst setup and hold slack of each port interface on the hand-off views at SS and FF |
| `make clock-report` | skew, insertion delay and clock-pin slew by domain and branch (`LEX_CLOCK_STAGE` picks the database) |
| `make ir-estimate` | static IR estimate at placement (or on `LEX_IR_ODB`) with the workload's activity from `make ir-activity`, per net and per bump; fails over 2.4% |
| `make rc-correlation` | the global-route estimate against the extraction of the routed database, net by net, with the worst setup endpoints and slews; fails outside its bounds |
| `make bump-map` | regenerates the bump map and signoff's feed points from the floorplan |
| `make flow-check` | the placed design against the floorplan and scan targets |
| `make scan-sim`, `make xreset-sim`, `make iso-sim`, `make slvt-share`, `make util-check` | the project's own checks (placed netlist by default, `TESTS_NETLIST` and `TESTS_ODB` for others); `TESTS_FAULT=1` runs each on a damaged copy, where it must fail |
| `make mutants` | signoff's mutant check alone |
| `make model` | the Murphi model check of the link protocol and pipeline (outside CI) |
| `make vectors` | regenerates `tests/cases` from the reference model |

Each flow stage keeps a key, a hash of its inputs, and runs again only when the key changes.
`build/` is a folder of its own (a link to a cache folder on the development machines); CI and a
release start from an empty one. The picture above is release 1.2's final database from run 25 (byte for byte run 26's),
drawn by OpenROAD's `save_image` without the supply nets.

## Tools

The project needs the installed `signoff` command, which is its sign-off (only `SIGNOFF PASS`
is signed off), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3
and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`). `make model`
needs Debian's `rumur` and a C compiler.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/sram_models/` behavioural SRAM models |
| `tb/` | the self-checking testbench and its link partner model |
| `model/` | the reference model (frames, CRC, PRBS, scripts), its vectors and the Murphi models |
| `tests/cases/` | vectors generated by the reference model |
| `constraints/` | the SDC by mode (`func`, `domain_off`, `scan_shift`) |
| `flow/` | the Tcl flow: `flow/lib/` shared, `flow/lex_engine/` per-block setup, floorplan, grid, placement, clock, ECO and hand-off files, lane map and bump map |
| `handoff/` | the hand-off views that integration takes from the repository (LEF, late and early Liberty per corner, bump map, pin order), generated by `make handoff-update` |
| `tests/` | the project's own checks: scan shift, four-state reset and isolation, SLVT share, utilization, hand-off read-back |
| `upf/` | the power intent of the two supplies, which `make handoff` completes with `PD_SW`'s elements from the final database |
| `signoff/` | the sign-off configurations of release 1.0 (`lex_engine.toml`), 1.1 (`lex_engine_eco.toml`) and 1.2 (`lex_engine_1.2.toml`), their shared part, the locked limits, the small configurations of the erratum and miss targets, and the pending list |
| `eco/` | release 1.1: the RTL and bench patches, the cone copy, the routing rounds and the held-wire route, and its make file; `eco/1.2/`: release 1.2's RTL and bench patches and make files, which use the same scripts |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | the specification and the review |
