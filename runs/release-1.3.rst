release-1.3: the sampled X index on the released floorplan
==========================================================

Release 1.3 is commit 3a1bc63. It was built in a clean clone with an empty
build folder by one ``make signoff SIGNOFF_FLAGS=--record THREADS=8``, which
took 72 min 39 s, then ``make handoff`` (24 views, 30 s) and ``make
pictures``. Only the top changed: its RTL (the sampled X index and the
early reads of layer 0), its constraints (one multicycle exception with its
assertion) and its layout scripts (reset trees, the scan enable network, the
route's setup repair, the ECO stage's report). The partition's sources,
constraints and scripts are those of release 1.2.

Verdicts
--------

::

    SIGNOFF PASS htf_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN naivasha_htf (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
    OPEN  goals        5 of 6 items passed, 0 s
            fail bench_max_seed_cycles: 128 (at most 120) [open: ...]

The top is not signed off. Its one open item is the goal that holds every
bench run's worst seed to 120 cycles, listed in signoff/pending with its
figure and cause. Every other check of both levels passed, and so did every
own check of ``make signoff``: scan shift through all chains of both
levels, the unknown-value check, the hit-to-vote latency test on the RTL
and on the final netlists, timing of each level on the extracted layout,
flat timing in every mode and corner, the floorplan, utilization and scan
checks, the TopMetal2 spacing, and the comparison of the partition with
release 1.2. The runs under ``--release`` are in the section below.

Figures
-------

==================================== ================ ================
Figure                               release 1.2      release 1.3
==================================== ================ ================
Top setup, worst mode and corner     +0.501 ns        +0.143 ns
Top hold, worst mode and corner      +0.071 ns        +0.086 ns
Flat timing, setup / hold            +0.501 / +0.040  +0.144 / +0.086
Top synthesis cells (sign-off count) 46,026           63,848
Top registers                        7,089            9,035
Top placed cells                     57,254           79,026
Top cell area                        909,929 um2      1,268,792 um2
Top utilization                      72.3%            77.9%
Top power (sign-off)                 100.56 mW        102.43 mW
Top IR drop                          0.19%            0.20%
Top mutants (all / control)          27/30, 20/20     27/30, 20/20
Top coverage (lines / branches)      99.2% / 98.4%    99.4% / 98.7%
Scan chains                          964 or 965       1,085 or 1,086
Partition setup / hold               +0.534 / +0.147  +0.534 / +0.147
Partition cells at synthesis         13,878           13,878
==================================== ================ ================

Flat timing found its worst setup in mbist and func at the slow corner
(+0.144 ns) and its worst hold in shift at the fast corner (+0.086 ns). The
top's worst setup path runs from a lookup port register of the sampled index
to its registered answer (u_hit_buffer.u_x_samples.g_lookup[1].high[1] to
lookup_end[18], +0.143 ns); in release 1.2 it ran inside the stereo pass
(u_stereo.pred_layer[1] to p1_step_q[19], +0.501 ns). The worst hold is
between two samples of the index in shift (+0.086 ns), against an APB input
in release 1.2.

Worst seed of every bench run
-----------------------------

=========================================== ==========================
Run                                         FIGURE seed_cycles
=========================================== ==========================
workload                                    113 (vote rate 100%)
bist, both bist_fault runs, registers       113
resets, backpressure                        113
review                                      128
cases                                       118 (wide region 118)
slots                                       97
random, seeds 1 and 2                       no seed of 48 window hits
=========================================== ==========================

The review run's cases, each held to the figure of the specification's
Pipeline table: V3 113, W1 113 to 118 (W1 listed 113 to 117), the three
full banks 113, W3 113 to 120, and the W2 skews 121 to 128 (2, 2, 2, 2, 2, 38
at 128, 1, 1, 1, 1, 1, 43 at 125 to 128, 1, 1, 1, 1, 22, 22 at 123 to 126,
3, 3, 3, 3, 3, 33 and 0, 0, 0, 0, 0, 48 at 123, 4, 4, 4, 4, 16, 16 at 121,
1, 15, 1, 15, 1, 15 at 117 to 118). The cases run's S3 seeds and sweep take
113 to 118 cycles. 183 seeds of the review run print LATE lines, all of
them W2 seeds.

The hit-to-vote latency test checked 171,957 window hits and 1,679,655 lane
votes over the twelve runs on the RTL and the same numbers on the final
netlists, every vote at most 10 edges after its timed read.

The partition against release 1.2
---------------------------------

``make check-part-release`` compared the rebuilt partition with the hashes
of release 1.2 in runs/release-1.2-partition.sha256: the synthesis netlist,
the final DEF, the LEF, the three Liberty views, the final netlist and the
three SPEF files (without their DATE lines), and the GDS by its content with
its dates zeroed::

    partition: all 11 files equal release 1.2's

``make pictures`` redrew doc/partition.png byte for byte as committed.

What moved in the top
---------------------

The outline, the pin order, the partitions' and macros' places and the
power grid are those of release 1.2; the floorplan check passed on them.
The top's own logic was placed and routed again by the committed flow.

* Registers: 9,035 against 7,089. By name, 2,815 registers are new (the
  2,048 samples, the lookup ports, answers and joins, and the seed path's
  and stream's new registers) and 869 are gone (the 672 flops of the X
  coarse index's second 16 regions and registers that synthesis named
  anew). The combinational cells were synthesized anew and keep no names, so
  a comparison by name says nothing about them: 78,414 cells without fill
  and diodes against 56,593.
* The strip's rows (2,150,935 um2 below the partitions) hold 53.6% of their
  area in cells against 42.3%, and the rows beside the outer partitions
  (370,428 um2), empty in release 1.2, hold 31.1%.
* The core reset's tree has 11 cells from the synchronizer to every sink,
  insertion 2.643 to 3.574 ns at the slow corner and 1.088 to 1.547 ns at the
  fast one; recovery +4.346 / +6.690 ns and removal +2.002 / +0.649 ns at the
  slow and fast corners (``make reset-top``; release 1.2: a chain of 7 to 32
  cells, recovery +1.602 / +5.800, removal +1.232 / +0.421). The APB reset
  has 5 cells to every register, removal +0.876 / +0.325 ns.
* The scan enable's network is kept as timing-driven placement built it,
  with 1,443 of its smallest cells at size 2.

The ECO stage's report times each mode and corner in a session of its own
on the ECO's extraction, and it agrees with ``make timing-top`` and with
sign-off in every mode and corner: func and mbist setup +0.143 ns at the
slow corner, hold +0.086 ns at the fast corner, shift setup +11.518 ns and
hold +0.086 ns.

Workload power
--------------

``make power-workload`` on the release's synthesis netlist gives the top's
own cells 19.06 mW at the typical corner over 6,574 clk cycles of the
workload (internal 18.54 mW, switching 0.51 mW, leakage 11.4 uW), against
18.70 mW for release 1.2's RTL in runs/top-reset.rst.

Release bars
------------

Each level ran again under ``--release`` in the same clone, with its own
output folder, after ``make signoff`` and ``make handoff``::

    SIGNOFF PASS htf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL naivasha_htf (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

Both levels' figures equal their record (record: 20 of 20 and 22 of 22
items). The release bars take no pending row, so the top's open goal
bench_max_seed_cycles (128 against 120) fails there.

Notes of the sign-off, and what was not checked
-----------------------------------------------

* The rtl check passed with a note that it is not a full proof: 651 of
  28,109 compare points of the top, the sampled index's lookup registers,
  rest on 20,000 random cycles.
* Sign-off does not prove multicycle paths; the two lines of the sampled
  index's exception rest on the assertion in the top's RTL, which held in
  every bench run and failed on a copy that let a seed run during a load.
* The handoff manifest names the commit as dirty, because ``--record`` had
  rewritten runs/signoff.csv in the clone before ``make handoff`` ran.
