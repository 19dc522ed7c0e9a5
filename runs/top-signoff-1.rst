Top sign-off, whole run (top-signoff-1)
=======================================

The whole sign-off of the top ran on the ECO database of the routed top
(``7_eco.def`` and ``eco.gds``) with the RTL, bench and configuration of
commit f11c5e4, and ended in ``SIGNOFF OPEN naivasha_htf: 29 passed; open:
mutants``. The partition counted as a hardened block through its own passing
run.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  placement    3 of 3 items passed, 44 s
    PASS  structure    7 of 7 items passed, 55 s
    PASS  antenna      1 of 1 items passed, 89 s
    PASS  grid         7 of 7 items passed, 99 s
    PASS  bench        16 of 16 items passed, 104 s
    PASS  crossings    14 of 14 items passed, 162 s
    PASS  equiv        6 of 6 items passed, 163 s
    PASS  coverage     3 of 3 items passed, 178 s
    PASS  macros       15 of 15 items passed, 190 s
    PASS  parasitics   3 of 3 items passed, 192 s
    PASS  electrical   28 of 28 items passed, 206 s
    PASS  slack        72 of 72 items passed, 211 s
    PASS  corners      15 of 15 items passed, 229 s
    PASS  exceptions   3 of 3 items passed, 392 s
    PASS  clocks       21 of 21 items passed, 392 s
    PASS  constrained  26 of 26 items passed, 392 s
    PASS  sdc          33 of 33 items passed, 435 s
    PASS  gatesim      24 of 24 items passed, 438 s
    PASS  routing      6 of 6 items passed, 484 s
    PASS  power        4 of 4 items passed, 505 s
    PASS  ir           2 of 2 items passed, 598 s
    OPEN  mutants      1 of 2 items passed, 695 s
    PASS  lvs          12 of 12 items passed, 713 s
    PASS  rtl          7 of 7 items passed, 818 s
    PASS  drc          3 of 3 items passed, 2074 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared

Two earlier whole runs of the same layout stopped short. The first failed
structure on the record's defined zero bits and the reserved input bits,
crossings on the unlisted APB bridge and reset crossings, equiv and rtl on
the 16 partition scan inputs that stitching rewires, and hold in shift on
``scan_in[1]`` into the APB reset synchronizer (-0.044 ns at fast). The
configuration now lists the allowed constants and unread inputs, names every
crossing with its scheme and reason (with a shift-mode entry for the
bypassed reset synchronizers), and holds the partitions' scan inputs with
scan_en; one delay cell placed by the ECO stage mends the hold miss. The
second run found the shift-mode resets unlisted and an inserted-port name
that the check refuses, and was stopped to run this one.

================================= ================ =================
Figure                            top-route-1      top-signoff-1
================================= ================ =================
Setup slack, worst mode/corner    +0.250 ns        +0.447 ns
Hold slack, worst mode/corner     -0.044 ns        +0.035 ns
Clock latency / skew              1.82 / 0.22 ns   1.80 / 0.28 ns
Power, workload                   not run          98.7 mW
IR drop, top's share              not run          0.24% (2.9 mV)
Placed cells, top's own           50,857           51,404
Mutants, all / control            21/30, 12/20     25/30, 19/20
================================= ================ =================

The top-route-1 column takes slack and clock figures from the first whole
run and the layout groups run before the ECO, and the mutant scores from
the mutant run before the bench's last round (top_mutants3).

The top's drop is computed with the grid fed at both ends of its TopMetal2
straps, where the chip's core ring joins them, and each partition counts
with its own run's power. The rtl comparison rests on 20,000 random cycles
for 355 of 19,373 compare points, in the seed path's multipliers. DRC and
LVS take the SRAMs as the kit's black boxes and the partition from its own
run; density was not checked.

The mutant score misses the bar by one mutant. Of the five survivors, two
lost resets clear at the first clock edge of the 100 ns reset while their
readers are held in reset, a counter bit above any BIST length never rises,
and the hit buffer's BIST clock enable only saves power, so no output can
show them. The fifth, the stereo scrub's settle flag, needs a stereo scrub
that starts late against the lanes' scrub, which the bench does not build
yet.
