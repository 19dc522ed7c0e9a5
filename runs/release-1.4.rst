release-1.4: the stream's layer order on the released floorplan
================================================================

Release 1.4 is commit bdd056c. It was built in a clean clone with an empty
build folder by one ``make signoff SIGNOFF_FLAGS=--record THREADS=8``, which
took 71 min 54 s, then ``make handoff`` (24 views) and ``make pictures``.
Only the top changed: its RTL (the stream's layer order, the scout's end
notes, the scout ahead of peeks, and an assertion on the early reads) and
its layout scripts (the hold ECO's output ports and kept scan enable net,
the clock trunk's fanout, the antenna repair after the detailed route, and
the size of the load repair's new buffers). The partition's sources,
constraints and scripts are those of release 1.2. runs/layer-order.rst
gives the commits and the bench's figures before and after.

A first clean ``make signoff`` of commit 8d9f54a was stopped in the top's
sign-off, which had failed its antenna and electrical checks; commits
ea2f500, 462d3bb and bdd056c answer those failures (runs/layer-order.rst).

Verdicts
--------

::

    SIGNOFF PASS htf_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS naivasha_htf: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff: PASS at every level

Both levels are signed off. The goal bench_max_seed_cycles, open in release
1.3 at 128 cycles, reads 120 against its bound of 120, and signoff/pending
is empty. Every own check of ``make signoff`` passed: scan shift through
all chains of both levels, the unknown-value check on the RTL and the final
netlists, the hit-to-vote latency test on the RTL and the final netlists,
timing of each level on the extracted layout, flat timing in every mode and
corner, the floorplan, utilization and scan checks, the TopMetal2 spacing,
and the comparison of the partition with release 1.2. The runs under
``--release`` are in the section below.

Figures
-------

==================================== ================ ================
Figure                               release 1.3      release 1.4
==================================== ================ ================
Worst seed of every bench run        128 cycles       120 cycles
Top setup, worst mode and corner     +0.143 ns        +0.136 ns
Top hold, worst mode and corner      +0.086 ns        +0.093 ns
Flat timing, setup / hold            +0.144 / +0.086  +0.135 / +0.076
Top synthesis cells (sign-off count) 63,848           67,226
Top registers                        9,035            9,129
Top placed cells                     79,026           84,327
Top cell area                        1,268,792 um2    1,323,373 um2
Top utilization (placement)          78.0%            78.9%
Top power (sign-off)                 102.43 mW        103.54 mW
Top IR drop, VDD / VSS               0.20%            0.22% / 0.21%
Top mutants (all / control)          27/30, 20/20     26/30, 20/20
Top coverage (lines / branches)      99.4% / 98.7%    99.4% / 98.7%
Scan chains of the top               1,085 or 1,086   1,091 or 1,092
Partition setup / hold               +0.534 / +0.147  +0.534 / +0.147
Partition cells at synthesis         13,878           13,878
Partition mutants (all / control)    26/30, 19/20     26/30, 19/20
==================================== ================ ================

The top's worst setup path runs, as in release 1.3, from a lookup port
register of the sampled index to its registered answer
(u_hit_buffer.u_x_samples.g_lookup[1].low[2] to lookup_first[14],
+0.136 ns). Its worst hold is an APB address input in shift at the fast
corner (+0.093 ns). Flat timing found its worst setup in func and mbist at
the slow corner (+0.135 ns) and its worst hold in shift at the fast corner
(+0.076 ns).

"Placed cells" is sign-off's count of the top's cells as placed, with
buffers; its size check counts 63,826 cells without buffers and ties
against the ceiling's bar.

Worst seed of every bench run
-----------------------------

=========================================== ==========================
Run                                         FIGURE seed_cycles
=========================================== ==========================
workload                                    113 (vote rate 100%)
bist, both bist_fault runs, registers       113
resets, backpressure                        113
review                                      120
cases                                       118 (wide region 118)
slots                                       97
random, seeds 1 and 2                       no seed of 48 window hits
=========================================== ==========================

The review run's cases are each held to the figure of the specification's
Pipeline table: V3 and the full banks 113, W1 113 to 117, W3 113 to 119,
the W2 layouts 113 to 120, the slowest being 2, 10, 6, 6, 18, 6 and
2, 6, 18, 6, 6, 10 at 120. No seed printed a LATE line.

The hit-to-vote latency test checked 202,965 window hits and 2,027,553
lane votes over the twelve runs on the RTL and the same numbers on the
final netlists, every vote at most 10 edges after its timed read.

The partition against release 1.2
---------------------------------

``make check-part-release`` compared the rebuilt partition with the hashes
of release 1.2 in runs/release-1.2-partition.sha256::

    partition: all 11 files equal release 1.2's

``make pictures`` redrew doc/partition.png byte for byte as committed.

What moved in the top
---------------------

The outline, the pin order, the partitions' and macros' places and the
power grid are those of release 1.2; the floorplan check passed on them.
The top's own logic was placed and routed again by the committed flow.

* Registers: 9,129 against 9,035. By name, 94 are new, all in the stream
  (the layer order, the scout's end notes and its extra word), and none is
  gone. The combinational cells were synthesized anew and keep no names:
  83,693 cells without fill and diodes against 78,414.
* The strip's rows (2,150,935 um2 below the partitions) hold 54.9% of their
  area in cells against 53.6%, and the rows beside the outer partitions
  (370,428 um2) 38.5% against 31.1%.
* One tap of the clock trunk drove 11 branches; 4 of them now hang on one
  more buffer. Three seed_data port nets broke the antenna rule after the
  detailed route, and one round of the new repair cleared them. The hold
  ECO padded 14 ends in shift, the APB reset synchronizer's two stages, APB
  request registers and samples of the index.

Release bars
------------

Each level ran again under ``--release`` in the same clone, with its own
output folder, after ``make signoff``::

    SIGNOFF PASS htf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS naivasha_htf: 31 passed; not applicable: frozen, rebuilt, faults

Both levels' figures equal their record (record: 20 of 20 and 22 of 22
items), and the top's goals, levels and DRC pass under the release bars.

Bench changes after the release
-------------------------------

The release's mutation draws left two partition mutants and one top mutant
that a bench case can show. Slot cases 37 to 41 (commits 30e0377, 3d8fbe3
and 6a25ae2, after the release) kill them: a bench-and-mutants sign-off run
on commit 6a25ae2 gave the partition 27 of 30 and 20 of 20, and the top 27
of 30 and 20 of 20. The release itself was not rebuilt for them. The
survivors left are listed in the README's known limits with the reason that
each cannot show at the ports in a defined mode.

Notes of the sign-off, and what was not checked
-----------------------------------------------

* The rtl check passed with a note that it is not a full proof: 574 of
  28,388 compare points of the top, the sampled index's lookup registers,
  rest on 20,000 random cycles.
* Sign-off does not prove multicycle paths; the two lines of the sampled
  index's exception rest on the assertion in the top's RTL, which held in
  every bench run.
* The worst seed of 120 cycles is measured on the bench and by searches of
  drawn layouts, not proven for every layout (specification, Pipeline).
* The handoff manifest names the commit as dirty, because ``--record`` had
  rewritten runs/signoff.csv in the clone before ``make handoff`` ran.
