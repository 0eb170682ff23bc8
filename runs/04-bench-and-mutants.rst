Bench and mutants on the RTL
============================

``signoff run signoff/lex_engine.toml --only design,bench`` on the RTL at commit 35bdeb7: design
14 of 14 items, bench 15 of 15 items, all eleven runs BENCH PASS, about 12 s of runs after a
Verilator build. The workload gives::

   figures: bench_tx_rate_pct=100 bench_rx_rate_pct=100 bench_power_from_ns=17244 bench_power_to_ns=22244

Before the always-on fixes of commit c3532f5 every run failed, nine of them only on the LOG_PTR
read (the specification then made LOG_PTR an access-phase register; it is now a memory-port
read), and ``clocks`` and ``resets`` on real faults: a power-up without a link clock dropped
``iso_ack``, and a window read cut by ``link_rst_n`` returned 0 with no error.

The eleven runs also pass from three random start states and from all ones on the RTL
(Verilator ``+verilator+rand+reset+2`` with three seeds and ``+verilator+rand+reset+1``), which
the gate-level check repeats on the netlists; that check itself has not run yet.

``signoff run ... --only mutants`` (build/signoff/mut_try, 224 s): PASS, with four survivors
that need better tests::

   survivor 3 (all): rtl/lex_pwr.sv:211: u_csr.apb_srst stuck at 1 ... in the logic of u_pwr.exposed
   survivor 7 (all): rtl/lex_replay.sv:61: u_core.u_replay.offset[0] stuck at 0 in 'offset <= span'
   survivor 93 (control): rtl/lex_csr.sv:369: '!win_ack_sync' stuck at 1, in the logic of u_csr.abandoned
   survivor 102 (control): rtl/lex_chk.sv:221: u_core.u_chk.g_tag[214].allocate stuck at 1 ...

Coverage has not run yet.

Directed checks were then added to the existing runs for the behaviour each survivor changes
(commit d9e1b7d). The mutant check on that commit, in a clean clone under ``make ci``, passes
with no survivor at the default draw (138 s).
