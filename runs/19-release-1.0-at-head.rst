Run 19: release 1.0 rebuilt at the head of main
===============================================

Run 19 is one ``make signoff`` on a clean clone of commit e882254 with an empty build folder,
started before any work on release 1.1, so that the ECO starts from a database that the head of
main rebuilds. It took 1 h 45 min on this machine beside other work. Every stage ran, and the
final database came out byte for byte as run 16's (the GDS differs only in its header's date)::

   synth: done in 121 s
   route: done in 2131 s
   eco: done in 94 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lex_engine: 30 passed; not applicable: frozen, antenna, levels, faults

Signoff compared the run's figures with ``runs/signoff.csv`` (run 16's) and found them within 2%:
setup +14.5 ps at SS, hold +3.0 ps at FF, 93.9 mW, 30,576 um2 of die. The own checks gave what
run 16 gave: scan shift, both four-state simulations, SLVT 1.82%, utilization 53.40% placed and
55.09% final, the clock report and the ECO wire check pass, and the hand-off check fails only on
the UPF read-back (``tool:`` row in ``signoff/pending``), so ``make signoff`` ended with an error
as in run 16. The route took 2,131 s here against 2,561 s in run 16, with the same result.
