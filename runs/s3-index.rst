s3-index: a finer X index and earlier layer-change reads
========================================================

The fourth attempt at the second review's S3 goal. Release 1.1 left the six
S3 seeds at 115 to 126 cycles against the 120 of requirement 1, because each
layer change cost up to two idle broadcast cycles and the first layer's
leading words cost more.

The change
----------

Three commits change the top's RTL, each after the plan review recorded in
doc/design_review.rst ("Review of the finer X index and the layer-change
reads"):

* 395c089: the X bank's coarse index has 32 regions of 2,048 x units a layer
  (the UV bank keeps 16), so a read range carries at most half a region of
  hits beyond each window edge. At a layer change the next layer's first
  word is read even while an old word of unknown content is in flight, and
  the read is dropped and made again in the next cycle if that word's
  window hit would wait in the hold register.
* 8d4bb43: when the stream's next read is its layer's last word and the
  word in flight may end the layer, the next layer's first word is read in
  its place, and stands only if the word in flight ends the layer (finding
  V1 of the review).
* 2dfacfc: the layout buffers each macro BIST enable beside its macros, since
  the moved placement put the stereo histograms' BIST_EN pins at 1.166 ns of
  slew against their 1 ns limit in a trial sign-off.

Bench figures
-------------

The bench's cases test gained steps for region edges and every kind of
layer change (commit 53f36b6), and a sweep of the S3 hits under
five seeds 12,000 x units apart, moved together in steps of 64 over one
period of 16,384 x units (c796145). The sweep and step (c) now check the
120-cycle limit on every seed with 48 x-window hits, and
wide_region_seed_cycles is the worst of both.

=================================== ========== ===================
Bench figure                        Before     After (commit 3d86ff5)
=================================== ========== ===================
wide_region_seed_cycles             126        120
seed_cycles, workload               113        113
seed_cycles, worst over all runs    126        120
vote_rate_pct                       100        100
seed_interval_cycles                54         54
bist_cycles                         5,254      5,254
=================================== ========== ===================

The six seeds of step (c) take 120, 118, 115, 118, 114 and 119 cycles. The
sweep's 1,190 seeds with 48 window hits take 114 (415 seeds), 115 (141),
118 (327), 119 (148) and 120 (165).

Probe runs
----------

Probe copies of the bench, which read inside the design and are not
committed, measured the steps of the change on a sweep of 1,228 seeds of the
same kind (five seeds from x = 4,000, 12,000 apart, steps of 64):

=================================== =========== ========================
RTL                                 Worst seed  Seeds above 120
=================================== =========== ========================
release 1.1 (63c84bf)               126         601
finer index, early change read      125         13
and the read in place of the last   120         0
word (8d4bb43)
=================================== =========== ========================

The same probes compared every broadcast beat with the exact window hits of
its layer, and timed each launched hit from the read whose word it came
from, in the twelve bench runs, nine more runs of other seeds and fifteen
stress runs of random events at commit 8d4bb43 (36 runs), and in the cases
run with its new steps at commit 3d86ff5: no error, and no hit launched
later than one cycle after its word's data, so every vote is within 10
cycles of its timed read. In that cases run the stream made 2,452
layer-change reads before the old word was known (1,123 of them dropped
and made again) and 2,317 reads in place of a layer's last word (1,299
dropped).

A probe of 800 seeds with 48 window hits and 0 to 6 hits below the window in
each layer's first X-bank region (S3 geometry, random counts) found 19 above
120 cycles (worst 122) with the read in place of the last word, and 16
(worst 122) without it. The plan review's second pass (W1) found the same
direction in its model. Both remain a known limit of the design, stated in
the specification's Pipeline section.

Size
----

Top synthesis grew from 42,242 cells (release 1.1) to 46,026 (release 1.2),
and its registers from 6,410 to 7,089, nearly all of it the X index's 672
new entry bits and their write multiplexers (runs/top-area.rst). Release
1.2 signed off both levels with these changes (runs/release-1.2.rst).
