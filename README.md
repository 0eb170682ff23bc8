# Dojran-LEX

Dojran-LEX is the frame-retry traffic engine for one port of a memory-link exerciser. The block,
`lex_engine`, plays the host or the memory module on an eight-lane serial link that carries
64-byte frames with a CRC-32 and go-back-N retry, at one frame every two cycles of a 1.0 GHz link
clock in each direction (256 Gb/s each way). Scripts run traffic threads of tagged reads and
writes, a fault injector corrupts or drops chosen frames, and a checker matches every completion
to its tag and compares read data with PRBS-31. It is one flat ASAP7 block with nine SRAM macros
and two supplies: the always-on VDD (APB registers, script and error-log SRAMs, power sequencer)
and the switched VDD_SW (the engine), which a board switch cuts between test runs.

![Placed lex_engine](doc/images/place.png)

The specification is `doc/plan.rst` (architecture, pipeline, floorplan, budgets) with
`doc/interface.rst` (ports, frames, link protocol, registers, power and resets), the protocol model
check is `doc/model_check.rst`, and the design review table is `doc/design_review.rst`.

## Status

The design is **not signed off**. The RTL, its testbench and the flow through placement are in
place; the clock tree, routing, GDS and the whole sign-off run are the next work. The RTL is
not frozen yet.

Closed:

- The specification (`doc/plan.rst`, `doc/interface.rst`), the design review table with the
  second review's six cases (`doc/design_review.rst`) and the protocol model check
  (`doc/model_check.rst`, `make model`; both Murphi models pass, run outside CI).
- The full-size RTL: every unit, nine SRAM macros behind wrappers, four threads (the count
  nearest the planned 48,000 cells: 49,998 at the first synthesis).
- The self-checking bench: eleven runs, all passing on the RTL through `signoff` (design and
  bench PASS), also from three random start states and from all ones; mutants PASS with no
  survivor after directed checks for the first run's four (commit d9e1b7d); coverage passed
  once outside CI.
- The flow to detailed placement with the designed floorplan, fence, grid, lane-ordered pins,
  scan swap and stitching (24 chains), meeting the placement gate (WNS -5.4 ps against -50 ps),
  the IR estimate within 2.4% on every net, the floorplan check and the early sign-off (30 of 30
  items) in all three modes.
- The project's own checks on the placed netlist, run by CI: a scan shift through all 24
  chains, a four-state reset simulation (no control output unknown after both resets together)
  and a four-state isolation simulation (every VDD_SW net forced unknown through an ordered and a
  sudden power-down; no unknown at an always-on flop or an output), and the SLVT share. Each
  fails on a damaged input (`TESTS_FAULT=1`). The reset simulation covers both resets together,
  not each alone.
- signoff `crossings` and `structure` pass on the placed database (run with `files.odb`
  pointed at `place.odb`), with every crossing listed in `signoff/lex_engine.toml`.

Open:

- Routing, GDS, and a whole `signoff run` on a routed database. The clock tree stage runs
  (`make cts`, runs/05-clock-tree.rst: skew 34 ps behind the VDD_SW gate, worst clock-pin slew
  46 ps at TT, WNS +5.3 ps and hold +4.2 ps with the flow's estimates; the port registers sit
  50.2 ps from their mean at FF against signoff's 30 ps on ASAP7). Global route overflows in
  the always-on column (runs/06-global-route.rst), where the 599 configuration bits and the 384
  counter bits cross into it; the likely cure is in the RTL (counters read through a mux inside
  the engine) or a taller south strip, and it is the next work. Setup with extracted
  parasitics, signoff hold, clock checks, power, IR, DRC and LVS are unmeasured.
- `signoff/pending` does not exist yet because no check that CI runs fails; the checks that a
  whole run adds have not been run.

## Targets and results

Figures are from the runs named; `runs/README.rst` has the table of runs.

| target | figure | measured | where |
|---|---|---|---|
| setup, SS 0.63 V 100 C, 5% OCV, 30 ps, all modes | slack at least 0 | func at placement, ideal clocks: WNS -5.4 ps (gate: -50 ps) | run 04 |
| hold, SS and FF | slack at least 0 | not measured (no clock tree) | |
| throughput (`bench_tx_rate_pct`, `bench_rx_rate_pct`) | at least 99.9 | 100, 100 | bench, commit 35bdeb7 |
| NAK on the pins after a CRC error | within 12 cycles | 7 cycles worst (bench monitor) | bench `link`, `protocol` |
| tag verdict | within 8 cycles | 6 cycles (RTL assertion) | bench |
| SLVT share of cells | at most 32% | 0.23% at placement (117 of 51,413) | `make slvt-share`, run 04 |
| utilization at RTL freeze | 53% | 53.2% at placement (RTL not frozen) | run 04, floorplan check |
| static IR at 1.25 times workload power (2.4% at workload) | VDD, VDD_SW, VSS | estimate at placement: 1.30%, 1.80%, 1.59% | run 04 (estimate, not signoff ir) |
| four-state isolation simulation | no X at always-on flops or outputs | pass on the placed netlist (40,726 nets forced) | `make iso-sim`, commit 0e274e0 |
| cells (limit 96,000) | about 48,000 planned | 49,998 at first synthesis, 56,203 placed | run 04 |
| die | 1.6:1 | 221.18 x 138.24 um, core 219.02 x 136.08 um | run 04 |

## Building and testing

The test command, run by CI on every landing, is

    make ci

It runs `signoff run signoff/lex_engine.toml --only lock,design,bench` (the self-checking bench on
the RTL), the reference model's self-test, the flow through synthesis, scan, floorplan, power grid
and placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), `signoff run --early` on the placed database, and the
floorplan check against the floorplan and scan targets, and the project's own scan, reset,
isolation and SLVT checks on the placed netlist. A clean run takes about 18 minutes on this
machine (clean clone of commit 0e274e0).

Other targets:

| target | what it does |
|---|---|
| `make place` | synthesis, scan swap and stitching, floorplan, grid, placement (`build/lex_engine/place.odb`) |
| `make ir-estimate` | static IR estimate at placement, per net and per bump |
| `make flow-check` | the placed design against the floorplan and scan targets |
| `make scan-sim`, `make xreset-sim`, `make iso-sim`, `make slvt-share` | the project's own checks on the placed netlist; `TESTS_FAULT=1` runs each on a damaged copy, where it must fail |
| `make mutants` | signoff's mutant check alone |
| `make model` | the Murphi model check of the link protocol and pipeline (outside CI) |
| `make vectors` | regenerates `tests/cases` from the reference model |

Each flow stage keeps a key, a hash of its inputs, and runs again only when the key changes.
`build/` is a folder of its own (a link to a cache folder on the development machines); CI and a
release start from an empty one.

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
