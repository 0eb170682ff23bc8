# Dojran-LEX

Dojran-LEX is the frame-retry traffic engine for one port of a memory-link exerciser. The block,
`lex_engine`, plays the host or the memory module on an eight-lane serial link that carries
64-byte frames with a CRC-32 and go-back-N retry, at one frame every two cycles of a 1.0 GHz link
clock in each direction (256 Gb/s each way). Scripts run traffic threads of tagged reads and
writes, a fault injector corrupts or drops chosen frames, and a checker matches every completion
to its tag and compares read data with PRBS-31. It is one flat ASAP7 block with nine SRAM macros
and two supplies: the always-on VDD (APB registers, script and error-log SRAMs, power sequencer)
and the switched VDD_SW (the engine), which a board switch cuts between test runs.

![Routed lex_engine, release 1.1, run 21](doc/images/route.png)

The specification is `doc/plan.rst` (architecture, pipeline, floorplan, budgets) with
`doc/interface.rst` (ports, frames, link protocol, registers, power and resets), the protocol model
check is `doc/model_check.rst`, the design review tables are `doc/design_review.rst`, and the
notes for chip integration are `doc/integration.rst`.

## Status

Two releases stand at the head of main. **Release 1.0** is the block as first signed off (run 16,
commit 9cc611f). **Release 1.1** is an ECO on release 1.0's final database that fixes review
finding R1b, a counter snapshot cut by a reset that left zeros in `COUNT` with
`IRQ_STATUS.snap_error` clear (`doc/interface.rst`, Snapshot handshake and Release 1.0 erratum;
`doc/design_review.rst`). Release 1.0's RTL and build scripts are unchanged, so `make` still
rebuilds its database. The ECO is a set of scripts on that database, with its RTL and bench
changes as patches in `eco/` that make applies to a copy, and it has a sign-off configuration of
its own (`signoff/lex_engine_eco.toml`) with the same locked limits, a `[frozen]` table and its
own targets.

| release | commit | run | sign-off | what it is |
|---|---|---|---|---|
| 1.1 | b8488f3 | run 22 (`runs/22-signoff-clean.rst`), from an empty build folder | SIGNOFF PASS, `--release` passed | release 1.0 with the R1b fix, by ECO; first signed off and released in run 21 (commit 2b8f84a), whose database run 22 rebuilt byte for byte |
| 1.0 | 9cc611f | run 16 (`runs/16-signoff.rst`) | SIGNOFF PASS, `--release` passed | the first sign-off; rebuilt at the head of main in runs 19, 21 and 22, byte for byte |

In run 22, `make signoff` on a clean clone of commit b8488f3 with an empty build folder
rebuilt both releases and gave **SIGNOFF PASS on both configurations**: release 1.0's (29 checks
passed) and release 1.1's (30 passed, `frozen`, `equiv` against the ECO's netlist, `rtl` against
the patched RTL and the ECO's goals among them). Both final databases came out byte-identical
to run 21's, in which release 1.1 was first signed off and released, and the hand-off views
equal the committed ones. The project's own checks passed on release 1.1's final netlist and
database, except the read-back of the UPF, which the only installed UPF reader cannot read (a
`tool:` row in `signoff/pending`), so `make signoff` as a whole ended with an error, as it did
for release 1.0. `signoff run --release` on release 1.1's configuration and run 22's build then
passed the release bars (31 checks, the figures compared with `runs/signoff.csv`), as it had on
run 21's. So release 1.1's database, GDS and the hand-off views in `handoff/` are **release
1.1**. No git tag was made. Release 1.0's and release 1.1's RTL and build scripts are unchanged
since b8488f3. Commit 077158d added bench cases to release 1.1's bench (`eco/tb.patch`) and the
target `make eco-misses`. One of the new runs, `test=presetn_power`, fails on both releases: it
found a fault, `iso_ack` high in the first two pclk cycles of `presetn` (design review S16, an
erratum in the interface's Resets section), which is open. That run is kept out of the bench
that signoff judges and runs as a listed miss in `make eco-misses`. The bench that signoff
judges, gate simulation, mutants and coverage of release 1.1 were run again at that commit
(run 23, `runs/23-bench-cases.rst`).

**RTL freeze** is declared at commit 1451fb6. One change followed it, at commit 894883e, for
finding R1 of the review of the built design, with its reason in the commit and in
`doc/design_review.rst`. Release 1.1 changes the RTL only through `eco/rtl.patch`. The outline is
frozen in the floorplan settings: die 221.184 x 138.24 um, core 219.024 x 136.08 um.

Closed:

- The specification, the design review tables and the protocol model check (`make model`; both
  Murphi models pass, run outside CI).
- The full-size RTL (four threads, 50,381 cells at synthesis) and its self-checking bench of 12
  runs, written from the specification, passing through signoff on the RTL and on the
  synthesized and final netlists (`gatesim`); mutants and coverage pass, in both releases.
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
  releases and stands open (S16, below).
- Timing, slew and IR pass in every mode and corner in both releases (see the table below).
- The project's own checks on the newest release's final netlist and database, each seen to
  fail on a damaged input (`TESTS_FAULT=1`, `HANDOFF_FAULT=1`): scan shift, four-state reset and
  isolation, SLVT share, utilization, the clock report, the ECO's wire checks, and the
  read-back of the hand-off views.

Open:

- Design review S16, found by the bench after release 1.1: `iso_ack` rises for the first two
  pclk cycles of `presetn` while the clamps may still be open, in both releases (the pclk
  synchronizers of `pwr_good` and `iso_req` are reset at once by the pin and the sequencer's
  synchronous reset follows two edges later). A board that has raised `iso_req` and cuts
  `VDD_SW` on `iso_ack` could cut it with the clamps open. The fix is an RTL change in the
  sequencer and needs a further ECO; until then the erratum tells the board to ignore `iso_ack`
  while `presetn` is low. `make eco-misses` runs the failing case (`test=presetn_power`, two
  checks fail) and fails, so `make signoff` fails on it too.
- The UPF does not read back in the only UPF reader installed, OpenROAD's `read_upf`, which lacks
  8 of the file's 11 commands (`signoff/pending`, a `tool:` row, so `make handoff-check` and with
  it `make signoff` end with an error). Tried again in runs 21 and 22 (OpenROAD 26Q2). A plain reading of the file
  against the final database stands in and passes.
- `VDD_SW` drops 2.02% at the workload's power, 0.02 points over the 2.0% that the grid was
  designed for (signoff's limit of 2.4% is met; 2.52% at 1.25 times the power, against 3%).
- The global-route estimate with the project's wire RC, fitted on run 09, misses its own bounds
  on run 15's routed database (`make rc-correlation`: total wire capacitance 9.8% over the
  extraction, bound 3%). The repair margins absorbed it.
- The router's full check (`drt::check_drc`) finds four markers on the ECO's database that
  release 1.0's does not have, each on one rerouted net alone, of the types and layers of the 266
  such markers that it finds on release 1.0's routed database (mostly at stacked vias). The
  router itself ends with none, and signoff's `drc` passes on the GDS. Their cause is not known.
- The ECO's signoff netlist (`files.synth`) is release 1.0's synthesis with `u_csr` resynthesized
  from the patched RTL, not a synthesis of the whole patched RTL: the latter remaps the untouched
  blocks' CRC trees into equal gates that `equiv` left undecided (128 registers, run 20). The
  `rtl` check compares the final netlist with the patched RTL itself.
- The release 1.1 bench sees `snap_busy` at every second pclk edge at most, since an APB read
  takes a setup and an access cycle. Reads back to back at even and odd edges and the `irq` pin
  place its fall and the set of `snap_error` to the edge, but no single snapshot is seen at every
  edge, and each cut still takes one point in its pclk cycle. The `presetn` case in mid-traffic
  (`test=clocks`) asks `iso_ack` to rise and fall again, which the S16 pulse alone satisfies, so
  it does not show that the ordered power-down raised it.
- Weaknesses of the own checks: the reset simulation applies each reset alone from the known
  state that the previous step left, and clamp switching with skew is not simulated.

## Targets and results

Figures are signoff's for release 1.1, from run 22 (`runs/22-signoff-clean.rst`: `make signoff`
at commit b8488f3 from an empty build folder), unless another source is named; run 21 gave the
same figures on the same databases. Release 1.0's figures are in `runs/16-signoff.rst` and,
beside release 1.1's, in the run 21 record. `runs/README.rst` has the
table of runs.

| target | limit | measured (release 1.1) | where |
|---|---|---|---|
| setup, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty, all modes | slack at least 0 | +14.5 ps (`func`, `domain_off`), +3,906 ps (`scan_shift`); release 1.0's +14.5 ps kept | signoff `slack` |
| hold, SS, TT and FF, all modes | slack at least 0 | +3.0 ps at FF (+26.5 ps at SS) | signoff `slack` |
| clocks: PHY port registers from their mean, clock-pin slew at TT | 50 ps; 60 ps | 24.1 ps worst; 44.8 ps | signoff `clocks` |
| slew, capacitance | Liberty limits (320 ps; 23.04 fF) | 267 ps worst at SS; 14.1 fF; no pin over | signoff `electrical` |
| throughput (`bench_tx_rate_pct`, `bench_rx_rate_pct`) | at least 99.9 | 100, 100 | signoff `goals` |
| NAK on the TX pins after a CRC error | within 12 cycles | 7 cycles worst | bench monitor, signoff `bench` (run 22) |
| tag verdict | within 8 cycles | a closed tag is used again 12 to 13 cycles after its completion's beat 0, limit 15 (8 for the verdict and 7 for the issue path) | bench, signoff `bench` (run 22) |
| static IR at the workload's power | 2.4% each net | `VDD` 1.23%, `VDD_SW` 2.02%, `VSS` 1.89% | signoff `ir` |
| static IR at 1.25 times the workload's power | 3% each net | 1.54%, 2.52%, 2.37% (drop scaled with the current) | from signoff `ir` |
| power in the workload's window | reported | 93.8 mW (71.9 mW SRAMs, an estimate) | signoff `power` |
| die area, aspect | at most 30,900 um2; 1.58 to 1.62 | 30,576 um2; 1.60 | signoff `goals` |
| ECO: cells added, cells removed, nets rerouted | at most 70, 43 and 600, set from the synthesized patch (`signoff/lex_engine_eco.toml`) | 63, 43, 455 | signoff `frozen`, `goals` |
| ECO: ports, pins, pin order, outline, placement, clock tree of release 1.0 | unchanged but the 43 swept gates and 3 new registers | pass | signoff `frozen` |
| ECO: untouched wires | as in release 1.0 | 0 nets changed (437 routed, 43 removed) | `make eco-patch-wires`, `make eco-wires` |
| SLVT share of cells | at most 32% | 1.81% (985 of 54,277 cells, taps and fill not counted) | `make slvt-share` |
| utilization of the core | 53%, allowed 52% to 60% | 53.40% placed, 55.10% final (cells, taps and macros) | `make util-check` |
| DRC, LVS | no class beyond a stock block's; pins on their nets | pass (the kit has no LVS deck: metal traced to pins) | signoff `drc`, `lvs` |
| cells | about 48,000 planned | 50,381 at synthesis (release 1.0; the signoff netlist of release 1.1 has 50,435); 54,277 placed without taps (59,069 with the 4,792 taps) | signoff `size`, flow |

The project's own checks on release 1.1's final netlist and database, in run 22:

| check | what it judges | result |
|---|---|---|
| `make scan-sim` | a shift through all 24 chains, every flop in order, outputs through the clamps and the `scan_en` gate | pass (631 shift cycles at 10 ns) |
| `make xreset-sim` | four-state: no control output unknown after both resets from an unknown start, then through `presetn` alone and `link_rst_n` alone, each cutting a start frame | pass |
| `make iso-sim` | four-state: every `VDD_SW` net unknown through an ordered power-down, a sudden one and each power-up, every `VDD_SW` flop unknown at power-up; no unknown at an always-on flop or an output, link idle on the TX pins through the off time | pass (43,867 `VDD_SW` nets forced, 1,584 always-on flops and 285 outputs watched) |
| `make slvt-share` | SLVT at most 32% of cells | pass, 1.81% |
| `make util-check` | utilization of the core from cells, taps and macros, 52% to 60% | pass, 53.40% placed, 55.10% final |
| `make clock-report` | skew by domain and branch (own bound 60 ps a branch), port registers, clock-pin slew at TT | pass: always-on `clk_link` flops 25.9 ps at SS, engine branch 41.4 ps, slew 44.8 ps |
| `make eco-wires`, `make eco-patch-wires` | wires of the nets that release 1.0's ECO round, the patch's routing rounds and release 1.1's repair round did not route are as they were | pass (0, 437 and 0 nets rerouted, no other wire changed) |
| `make handoff-check` | each hand-off view of release 1.1 read back in the tool that takes it | fail on the UPF only (tool row, tried again); Liberty port timing within 5.0 ps of the flat timing at SS, TT and FF, every other view passes |
| `make eco-erratum` | release 1.0's RTL under release 1.1's bench must fail the counter snapshot cases | pass: 47 snapshot cases fail on release 1.0 (run 22); 109 and 7 more in `test=clocks` with the bench of commit 077158d (run 23) |
| `make eco-misses` | the bench runs listed as misses, on release 1.1's patched copy | fail, as listed: `test=presetn_power`, two `iso_ack` checks (design review S16; run 23) |

## Building and testing

The test command, run by CI on every landing, is

    make ci

It runs the reference model's self-test, the specification through docutils, `signoff run
signoff/lex_engine.toml --only lock,design,bench,mutants,coverage` (the self-checking bench on the
RTL, its mutants and its coverage), the bench of release 1.1's patched copy (`signoff run
signoff/lex_engine_eco.toml --only lock,design,bench`), the flow through synthesis, scan, floorplan, power grid and
placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), the floorplan check against the floorplan and scan
targets, `signoff run --early` on the placed database, and the project's own scan, reset,
isolation and SLVT checks on the placed netlist. A clean run took 28 minutes on this machine
(clean clone of commit 7f5a33e, 1,663 s; 32 minutes at commit 077158d beside other signoff and
simulation runs), against 18 minutes before release 1.1's bench was added (commit 92f7a71) and
24 minutes before its cases of run 23 (commit f511cfd).

The whole sign-off is

    make signoff

It rebuilds release 1.0 from a clean checkout to GDS (synthesis, floorplan, placement, clock
tree, global and detailed route, the ECO round, fill, GDS), then release 1.1 on its final
database (the patched copy and its synthesis, the cone copy, the routing rounds, extraction, the
repair round, fill, GDS), builds the hand-off views of both (release 1.0's into
`build/handoff-1.0/`, release 1.1's into `build/handoff/`), runs `signoff run` on both
configurations side by side, then the project's own checks on release 1.1's final netlist and
database, the clock report, the ECO's wire checks, the read-back of the hand-off views,
`make eco-erratum` and `make eco-misses`, and fails at the end if any part failed. `SIGNOFF_FLAGS=--record` makes the
runs write `runs/signoff.csv`. From an empty build folder the whole of it took 2 h 55 min on
this machine (run 22): 69 minutes for release 1.0's stages, 42 for release 1.1's (most of it in
the routing rounds), 12 for the views, 36 for the two signoff runs and 19 for the own checks.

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
| `make eco-misses` | the bench runs that fail on release 1.1 and stand as open items (`test=presetn_power`, design review S16), through signoff's bench on the patched copy; fails while any of them fails |
| `make handoff`, `make handoff-check`, `make handoff-update` | the hand-off views into `build/handoff/` (`LEX_BUILD=build/eco/lex_engine` for release 1.1, the default for release 1.0; `HANDOFF_OUT` moves them), their read-back (`HANDOFF_FAULT=1` on a damaged copy), and the copy of the text views into `handoff/`. The committed views are release 1.1's; release 1.0's are rebuilt by `make handoff HANDOFF_OUT=build/handoff-1.0`, and their LEF, bump map and pin order equal release 1.1's |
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
release start from an empty one. The picture above is release 1.1's final database from run 21,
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
| `handoff/` | the hand-off views that integration takes from the repository (LEF, Liberty, bump map, pin order), generated by `make handoff-update` |
| `tests/` | the project's own checks: scan shift, four-state reset and isolation, SLVT share, utilization, hand-off read-back |
| `upf/` | the UPF of the two supplies |
| `signoff/` | the sign-off configurations of release 1.0 (`lex_engine.toml`) and 1.1 (`lex_engine_eco.toml`), their shared part, the locked limits and the pending list |
| `eco/` | release 1.1: the RTL and bench patches, the cone copy, the routing rounds and the held-wire route, and its make file |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | the specification and the review |
