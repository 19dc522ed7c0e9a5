lead-seeds: the seeds that missed 120 cycles, on the release 1.2 RTL
=====================================================================

Before any RTL change for the fifth answer to requirement 1, the bench's
review run gained the seeds that release 1.2 was known to miss, and every
run began to hold each seed with 48 x-window hits to 120 cycles (commit
244d655). The run used the RTL of release 1.2 (commit 3d86ff5) unchanged, in
the simulator and in Verilator as sign-off runs the bench.

===================================== ====== ============= ==============
Case (review run)                     Seeds  Worst cycles  Over 120
===================================== ====== ============= ==============
V3: 40 hits below layer 0's window    1      133           1
W1: 800 drawn seeds, 0 to 6 hits      800    121           12
below each window
W1: 25 listed events                  100    123           28
464 hits below layer 0's window       1      345           1
464 hits below the six windows        1      337           1
464 hits below layer 5's window       1      338           1
===================================== ====== ============= ==============

The review run failed on 44 seeds, and sign-off's bench check failed with
it::

    FAIL  bench        15 of 16 items passed, 61 s
      fail run/test=review,seed=5: BENCH FAIL, ... seed 120 of event 22,
      accepted at cycle 20651, out after 133 cycles, above 120

The other eleven runs passed. A full bank with every hit below layer 0's
window reads 232 leading words one a cycle, 113 + 232 = 345 cycles. Because
sign-off reads the figures only of runs that pass, the failing review run
also hid its worst seed from the new goal bench_max_seed_cycles, which
therefore read 120 from the cases run. The bench later reports a seed over
120 cycles with a LATE line instead of an error (commit 20aa838), so that
every run's worst seed reaches the goal; the design's own regressions
against the specification's stated figures stay errors (commit f2396ac).

A copy of the bench with the limit at 119 failed the cases run on 165 seeds
and passed the workload run, which showed that the check bites.
