s3-stream: two hits a bank word for the wide-region seed
=========================================================

The second review's case S3 (480 evenly spread x hits, windows 1.6 index
regions wide, six seeds of 48 window hits each) took 140 cycles against the
120 of requirement 1, because the X stream read every hit of the partly
covered 4,096-unit regions at one a cycle. This run changed the
architecture at commit 818b1c9 and closed the goal on the bench.

The plan was worked out first with a cycle model of the single bank port,
which read the S3 seeds as 60 or 90 hits today and compared three schemes:
two hits a word alone (up to 71 stream cycles), with a scout reader and the
bank address decided four cycles after a read (up to 66), and with the
address decided two cycles after a read (up to 56). The last was chosen. The
plan then had its own review (T1 to T11 in doc/design_review.rst), whose
three serious faults changed the admission rule and the lead-word reads, and
left long leads in the first layer as a known limit.

=================================== ========== ==========
Bench figure                        Before     After
=================================== ========== ==========
wide_region_seed_cycles             140        116
seed_cycles (workload)              114        114
vote_rate_pct                       100        100
seed_interval_cycles                53         54
workload_hit_rate_pct               47         46
bist_cycles (pins)                  5,256      5,254
=================================== ========== ==========

A sweep of 150 seeds of the S3 layout over every window offset, in a probe
copy of the bench, gave 99 to 116 cycles. The same probe runs (workload,
review, random, cases, backpressure and the sweep) measured every window
hit's path: 2 or 3 edges from the read of its word to the launch register
and 7 from there to the vote write, so 10 at most. The committed bench does
not reach inside the design and checks latency and records only. Leading
hits in the first layer cost a cycle for every two: 10, 20 and 30 extra
leading hits took a 98-cycle seed to 103, 108 and 113 cycles.

Top synthesis went from 39,987 to 41,450 cells (+0.55% of area) and from
6,122 to 6,403 flops, most of them in the scout's table and the read tags.
The bank address path, from the data register beside the bank through the
window compares to the macro's address pins, had +1.12 ns before repair.
The top's first route with the change missed setup by 2 ps on the APB read
path, which the wider margin of commit 3532e27 repaired (+0.637 ns setup,
+0.116 ns func hold and +0.032 ns shift hold on the extracted top).

Mutants fell to 25 of 30 against 26: the new survivor holds the peek's
region test true, which only makes the peek read ahead more often and
changed no latency or record in the probe runs. The S3 event has no stereo
hits, and a seed of its layout with 24 stereo reads was not run.
