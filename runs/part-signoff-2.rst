Partition sign-off, passing run (part-signoff-2)
================================================

The whole sign-off of the partition ran on the routed database of
part-route-1 with the RTL, bench and configuration of commit 7fd6a79, and
ended in ``SIGNOFF PASS htf_part: 29 passed``. Frozen, rebuilt, levels,
goals and faults had nothing to judge. Between part-signoff-1 and this run
the stereo assertions were disabled in reset, the macro models learned to
match a fault in a flattened netlist, the bench gained the slot run, two
constructs that readers took differently were rewritten, and the figures
were recorded in ``runs/signoff.csv``.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    6 of 6 items passed, 11 s
    PASS  placement    3 of 3 items passed, 17 s
    PASS  grid         7 of 7 items passed, 25 s
    PASS  antenna      1 of 1 items passed, 28 s
    PASS  crossings    6 of 6 items passed, 34 s
    PASS  equiv        6 of 6 items passed, 43 s
    PASS  parasitics   3 of 3 items passed, 59 s
    PASS  electrical   28 of 28 items passed, 61 s
    PASS  corners      15 of 15 items passed, 61 s
    PASS  slack        63 of 63 items passed, 64 s
    PASS  macros       7 of 7 items passed, 80 s
    PASS  bench        15 of 15 items passed, 85 s
    PASS  coverage     3 of 3 items passed, 108 s
    PASS  constrained  26 of 26 items passed, 111 s
    PASS  exceptions   3 of 3 items passed, 111 s
    PASS  clocks       15 of 15 items passed, 111 s
    PASS  sdc          29 of 29 items passed, 112 s
    PASS  routing      6 of 6 items passed, 131 s
    PASS  power        3 of 3 items passed, 379 s
    PASS  rtl          7 of 7 items passed, 386 s
    PASS  lvs          10 of 10 items passed, 396 s
    PASS  gatesim      24 of 24 items passed, 406 s
    PASS  ir           2 of 2 items passed, 442 s
    PASS  mutants      2 of 2 items passed, 560 s
    PASS  drc          3 of 3 items passed, 647 s
    PASS  record       20 of 20 items passed, 0 s

========================= ================ =================
Figure                    part-signoff-1   part-signoff-2
========================= ================ =================
Checks passed             26 of 29         29 of 29
Mutants, all modules      12 of 30         26 of 30
Mutants, control logic    10 of 20         19 of 20
Gate-level runs           0 of 22          24 of 24
Setup slack               +0.487 ns        +0.487 ns
Hold slack                +0.152 ns        +0.152 ns
Power, workload           14.5 mW          14.5 mW
IR drop                   0.035%           0.035%
========================= ================ =================

The run judges the partition through the top's bench, with the rest of the
design as RTL. DRC and LVS take the lane macro as a black box, and density
was not checked. The RTL comparison rests on 20,000 random cycles for 79 of
6,892 compare points, all in the lanes' multipliers, and a note says so.
