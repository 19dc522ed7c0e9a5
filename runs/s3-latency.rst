s3-latency: wide-region seeds with stereo reads
===============================================

The second review's S3 event (480 evenly spread x hits, windows 1.6 index
regions wide) had no stereo hits, so the bench measured the wide-region X
stream alone at 116 cycles. Requirement 1 and the architecture's latency
table count up to 24 stereo reads for a seed with 48 x-window hits, so the
bench now gives each of the six S3 seeds four hits in the stereo window of
each stereo layer, 24 stereo reads (commit 7a6e7d2). The same seeds then took
up to 132 cycles against the goal of 120.

Where the cycles went
---------------------

A probe copy of the bench traced the stream of the slowest seed. Against the
architecture's table it lost two broadcast cycles at each of the five layer
changes, about five cycles to the first layer's leading words, and five in
the stereo tail (15 cycles from the last stereo read to the record, where the
table counts 10). At a layer change the stream read one word past the
window, because the layer's end (the first hit above the window) was known
only two cycles after the read of its word, and it then spent the
layer-change cycle without a stream read.

The change
----------

Commits 3ad4402 to bbaa78c change the readers and the stereo pass, without a
new bank, reader or pipeline stage:

* In the layer-change cycle the stream reads the next layer's first word at
  once, from the scout's table or from the scout's word arriving in that
  cycle, when every window hit of that word can still launch within one
  cycle of its data.
* The end-of-stream beat leaves in the cycle that finds the last layer's end,
  when no stream read is in flight.
* The stereo histogram finishes one cycle after its last vote, as a lane
  does, which takes the stereo tail to 14 cycles.

A reviewer with no part in the change worked the cases of a layer change by
hand and ran the bench with a checker of every broadcast beat (about 21,000
seeds, no error); the one finding was in the text (U1 in
doc/design_review.rst). Probe runs of all twelve bench runs measured every
window hit's path: at most 10 edges from the X-bank read of its word to its
vote write, as before.

=================================== ========== ==========
Bench figure                        Before     After
=================================== ========== ==========
wide_region_seed_cycles             132        126
seed_cycles, workload               114        113
seed_cycles, worst over all runs    132        126
seed_cycles, back-pressure run      115        113
vote_rate_pct                       100        100
seed_interval_cycles                54         54
=================================== ========== ==========

The six S3 seeds took 127, 120, 116, 132, 127 and 132 cycles before and 121,
119, 115, 125, 121 and 126 after. The back-pressure run's figure leaves out
seeds whose records met a low cand_ready.

What limits the S3 seeds
------------------------

Each layer of the two slowest seeds has 8 window hits in 4 bank words, so
its 8 launch cycles leave 4 free reads. The scout needs all 4 to walk the
next layer's leading words to its first window word, and the stream must
still read the word after the window to find the layer's end, which is 9
reads in 8 cycles. Each layer change therefore still costs idle broadcast
cycles (2 for these seeds), and the first layer's three leading words cost 6
more, since no earlier layer leaves free reads for them. Seed 5's 126 cycles
are 8 from accept to the first read, 6 of leading words, 47 of launches, 10
idle at the layer changes, 18 from the last launch to the first stereo read,
23 stereo reads and 14 to the record. One idle cycle a layer change and no
leading words in the first layer would give about 115; that needs a second
read port on the X bank, a finer coarse index or reads of the first layer
before the seed's windows are known, each a change of the architecture.

Three attempts have now missed the goal on this event: the first stream (one
hit a read, 140 cycles without stereo hits), two hits a bank word with a
scout (132 with 24 stereo reads) and this change (126). The goal stays in
signoff/pending with 126 cycles.

Mutants and layout
------------------

The mutant draw keeps 26 of 30 with the same four survivors, and 20 of 20 in
control logic. A whole make signoff on the files of commit bbaa78c (in a
copy of the checkout) routed both levels: top synthesis 42,242 cells (41,485
before), 51,593 placed, setup +0.372 ns and hold +0.068 ns at sign-off. The
project's scan check failed there, because the top's segments held 397 to
404 flops: a balanced cut fell inside the run of APB flops, which no cut may
follow, and moved to its end. Commit 8533ee5 keeps the APB flops inside one
segment, and the release-1.1 run then gave segments of 400 or 401 flops and
chains of 921 or 922.
