# Dojran-LEX

Dojran-LEX is the frame-retry traffic engine for one port of a memory-link exerciser. The block,
`lex_engine`, plays the host or the memory module on an eight-lane serial link that carries
64-byte frames with a CRC-32 and go-back-N retry, at one frame every two cycles of a 1.0 GHz link
clock in each direction (256 Gb/s each way). Scripts run traffic threads of tagged reads and
writes, a fault injector corrupts or drops chosen frames, and a checker matches every completion
to its tag and compares read data with PRBS-31. It is one flat ASAP7 block with nine SRAM macros
and two supplies: the always-on VDD (APB registers, script and error-log SRAMs, power sequencer)
and the switched VDD_SW (the engine), which a board switch cuts between test runs.

![Routed lex_engine, run 09](doc/images/route.png)

The specification is `doc/plan.rst` (architecture, pipeline, floorplan, budgets) with
`doc/interface.rst` (ports, frames, link protocol, registers, power and resets), the protocol model
check is `doc/model_check.rst`, and the design review table is `doc/design_review.rst`.

## Status

The design is **not signed off**. A whole `signoff run` on the routed database and GDS in all
three modes (`func`, `domain_off`, `scan_shift`) at SS, TT and FF gives **SIGNOFF FAIL** with 25
checks passed and three failed: `slack` (setup -14.4 ps on one endpoint), `electrical` (slew on
59 pins at SS) and `ir` (VDD_SW 3.23% and VSS 2.75% against 2.4%). Every failure stands in
`signoff/pending` with its figure and cause. Figures are from run 09 (`runs/09-signoff.rst`),
made by the flow of commit 56ccf1a; `runs/signoff.csv` holds its main figures.

**RTL freeze** is declared at commit 1451fb6, the last change to `rtl/` and `upf/`. Since then CI
runs signoff's `coverage` check too, and any RTL change needs a reason from a report, a review
or a failing test, written in its commit and in `runs/`. At freeze, the die is
221.18 x 138.24 um and the core 219.02 x 136.08 um; `make util-check` measures 53.6% on the
placed core (cells, taps and macros), against the 53% target, and 55.0% on the final database
(both run 09).

Closed:

- The specification, the design review table and the protocol model check (`make model`; both
  Murphi models pass, run outside CI).
- The full-size RTL (four threads, 50,240 cells at synthesis) and its self-checking bench:
  eleven runs passing through signoff on the RTL and, in run 09, on the synthesized and the final
  netlist from three random starts and from all ones (`gatesim`); mutants and coverage pass.
- The flow from RTL to GDS: synthesis, scan swap and stitching (24 chains, each ending in a gate
  on `scan_en`), the designed floorplan with the VDD_SW fence and the always-on L, the power
  grid to M9, placement, the clock tree (root in the south strip, the engine's branch behind its
  own gate and kept in the fence, SRAM clocks on the register tree), global route without
  overflow, detailed route with no marker, fill and the GDS.
- In run 09, signoff passes `lock`, `design`, `bench`, `gatesim`, `coverage`, `mutants`, `size`,
  `equiv`, `rtl`, `structure`, `crossings`, `placement`, `macros`, `grid`, `routing`, `power`,
  `drc`, `lvs`, `corners`, `parasitics`, `clocks`, `constrained`, `sdc`, `exceptions` and
  `goals`; hold is met at every corner and mode (+4.9 ps).
- The project's own checks, each seen to fail on a damaged input (`TESTS_FAULT=1`): the scan
  shift through all 24 chains, the four-state reset simulation, the four-state isolation
  simulation, the SLVT share and the utilization, on the placed netlist in CI and on the final
  netlist in run 09 (see the table below).

Open:

- `slack`: setup -14.4 ps at SS, one endpoint in `func` and `domain_off`
  (`u_core.u_chk.check_gen[3]_reg` to `u_core.u_chk.close_seen_reg`), lost between global
  route (+21.1 ps) and the extracted layout.
- `electrical`: 59 pins over the 320 ps slew limit at SS (6 at TT, 4 at FF): long nets of weak
  drivers across the always-on column, and the buffered `test_mode` net at the engine's clock
  gate.
- `ir`: VDD_SW 3.23% and VSS 2.75% at the scoreboard register file `u_core.u_chk.u_sb1`; VDD
  passes. The grid over the scoreboard SRAMs needs more straps or a bump nearer to them.
- The ECO round on the routed database (`flow/lex_engine/eco.tcl`, `make final LEX_ECO=1`),
  which should mend the first two, has not finished a run: routing only the changed nets crashed
  the detailed router, and a full re-route either lost 36 ps of setup or stopped on congestion
  (`runs/09-signoff.rst`). `make final` therefore builds from the routed database.
- The project's clock report: the always-on `clk_link` branch spreads 61.7 ps at SS, over its
  own 60 ps bound (signoff's `clocks` check passes).
- Weaknesses of the own checks: the isolation simulation powers up one VDD_SW flop,
  `u_core.u_seq.cur_line[38]_reg`, at a known value, because its load is built on its own
  output and the gate models keep it unknown where either value loads 0 (the reason stands in
  `tests/xprop/domain_lists.py`, which stops if that structure is gone); the reset simulation
  applies each reset alone from the known state that the previous step left, not from an
  unknown state of the logic it resets; clamp switching with skew is not simulated.

## Targets and results

Figures are from run 09 (`runs/09-signoff.rst`, signoff on the routed database of the flow of
commit 56ccf1a) unless another source is named; `runs/README.rst` has the table of runs.

| target | figure | measured | where |
|---|---|---|---|
| setup, SS 0.63 V 100 C, 5% OCV, 30 ps, all modes | slack at least 0 | -14.4 ps (1 endpoint, `func` and `domain_off`); `scan_shift` met | signoff `slack`, run 09 (pending) |
| hold, SS, TT and FF, all modes | slack at least 0 | +4.9 ps | signoff `slack`, run 09 |
| clocks: port registers, clock-pin slew at TT | 5% of the period (50 ps); 60 ps | pass | signoff `clocks`, run 09 |
| slew, capacitance, fanout | Liberty and SDC limits | 59 pins over 320 ps at SS | signoff `electrical`, run 09 (pending) |
| throughput (`bench_tx_rate_pct`, `bench_rx_rate_pct`) | at least 99.9 | 100, 100 | signoff `goals`, run 09 |
| NAK on the pins after a CRC error | within 12 cycles | 7 cycles worst (bench monitor) | bench `link`, `protocol` |
| tag verdict | within 8 cycles | tag reused 12 to 13 cycles after the completion's beat 0, limit 15 (verdict by cycle 8 and a 7-cycle issue path; the verdict itself is not visible at the ports) | bench, commit of this line |
| static IR at the workload's power | 2.4% each net | VDD pass; VDD_SW 3.23%, VSS 2.75% | signoff `ir`, run 09 (pending) |
| power in the workload's window | reported | 93.4 mW | signoff `power`, run 09 |
| SLVT share of cells | at most 32% | 0.78% (440 of 56,409 cells, final netlist) | `make slvt-share`, run 09 |
| utilization at RTL freeze | 53% | 53.56% placed, 54.98% final | `make util-check`, run 09 |
| DRC, LVS | no class beyond a stock block's; pins on their nets | pass (LVS traces metal to pins: the kit has no LVS deck) | signoff `drc`, `lvs`, run 09 |
| cells (limit 96,000) | about 48,000 planned | 50,240 at synthesis, 61,201 routed | run 09 |
| die | 1.6:1 | 221.18 x 138.24 um, core 219.02 x 136.08 um | run 09 |

The project's own checks on the final netlist and database of run 09:

| check | what it judges | result |
|---|---|---|
| `make scan-sim` | a shift through all 24 chains, every flop in order, outputs through the clamps and the `scan_en` gate | pass (629 shift cycles at 10 ns) |
| `make xreset-sim` | four-state: no control output unknown after both resets from an unknown start, then through `presetn` alone and `link_rst_n` alone, each cutting a start frame, with the registers, `LOG_PTR`, `iso_ack` and link idle as specified for that reset | pass |
| `make iso-sim` | four-state: every VDD_SW net unknown through an ordered power-down, a sudden one and each power-up, VDD_SW flops unknown at power-up; no unknown at an always-on flop or an output, and link idle on the TX pins from the clamps' closing until the domain is on again | pass (43,590 VDD_SW cells, 44,188 nets forced) |
| `make slvt-share` | SLVT at most 32% of cells | pass, 0.78% |
| `make util-check` | utilization of the core from cells, taps and macros, 52% to 60% | pass, 53.56% placed, 54.98% final |
| `make clock-report` | skew and insertion by domain and branch (own bound 60 ps a branch), port registers, clock-pin slew at TT | fail: always-on `clk_link` flops 61.7 ps at SS (pending); port registers within 29 ps, slew 58.6 ps at TT |

## Building and testing

The test command, run by CI on every landing, is

    make ci

It runs the reference model's self-test, the specification through docutils, `signoff run
signoff/lex_engine.toml --only lock,design,bench,mutants,coverage` (the self-checking bench on the
RTL, its mutants and its coverage), the flow through synthesis, scan, floorplan, power grid and
placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), the floorplan check against the floorplan and scan
targets, `signoff run --early` on the placed database, and the project's own scan, reset,
isolation and SLVT checks on the placed netlist. A clean run took about 21 minutes on this
machine (clean clone of commit 6541264, beside other work).

The whole sign-off is

    make signoff

It rebuilds from a clean checkout to GDS (synthesis, floorplan, placement, clock tree, global and
detailed route, fill, GDS: about two hours on this machine, most of it in detailed routing), runs
`signoff run signoff/lex_engine.toml` on the result (about 20 minutes), then the project's own
checks on the final netlist and database and the clock report, and fails if any part fails.
Run 09 was made by the same scripts stage by stage (`runs/09-signoff.rst`); `make signoff` has
not yet run in one piece from a clean checkout.

Other targets:

| target | what it does |
|---|---|
| `make place` | synthesis, scan swap and stitching, floorplan, grid, placement (`build/lex_engine/place.odb`) |
| `make cts`, `make grt`, `make route`, `make final` | the clock tree, global route, detailed route, and fill with the final views and the GDS |
| `make final LEX_ECO=1` | the same through the ECO round on the routed database (`eco.tcl`; no run of it has finished yet) |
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
release start from an empty one. The picture above is the final database of run 09, drawn by
OpenROAD's `save_image` without the supply nets.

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
| `flow/` | the Tcl flow: `flow/lib/` shared, `flow/lex_engine/` per-block setup, floorplan, grid, placement, clock and ECO files, lane map and bump map |
| `upf/` | the UPF of the two supplies |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | the specification and the review |
