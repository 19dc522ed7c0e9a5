Naivasha-HTF specification
==========================

Naivasha-HTF is the Hough track-finding core of the fibre-tracker trigger
ASIC, one chip per tracker sector, in IHP SG13G2 at 115 MHz, built as a
125 MHz speed grade (the section Clocks and modes). For every
upstream seed it predicts the track's x position in the six x layers for 16
curvature hypotheses at most, votes the event's hits into one slope histogram
per hypothesis, finds the best peak, confirms it with the stereo layers and
sends one 64-bit record out. The top level ``naivasha_htf`` holds the hit
buffer, the seed path, the stereo pass, the output queue, the APB registers
and the memory BIST controller. Four instances ``u_part0`` to ``u_part3`` of
the hardened partition ``htf_part`` hold the hypothesis lanes.

The ports, data formats and registers seen by the chip are in
the Naivasha-HTF interface. This page defines what the core computes and when.

Layers and banks
----------------

The twelve layers are numbered 0 to 11 in station order, x-u-v-x in each of
three stations. Layers 0, 3, 4, 7, 8 and 11 are x layers, with x-layer index
``j`` = 0 to 5 in that order. Layers 1, 2, 5, 6, 9 and 10 are stereo layers,
with stereo index ``s`` = 0 to 5 in that order.

The hit buffer has two banks, each a single-port 512x32 macro. The X bank
holds x-layer hits and the UV bank stereo hits, at most 512 hits each, in
arrival order. Because hits arrive in ascending layer order and in
ascending x within a layer, each bank is sorted by (layer, x). A hit's
address is its place in that order. The UV bank holds one hit a word, at
the hit's address. The X bank holds two hits a word: hit address ``a`` is
in word ``a >> 1``, in bits [15:0] when ``a`` is even and [31:16] when it is
odd, so a word can hold the last hit of one layer and the first of the
next. Every X-bank write fills the whole word: an even hit is written into
both halves, and an odd hit beside the even hit written last, which a
register keeps.

Parameters
----------

``LANES`` is the number of hypothesis lanes in each partition, 3 as built
and 2 to 4 accepted. ``N = 4 * LANES`` is the number of hypotheses. Lane
``h`` of partition ``p`` serves hypothesis ``k = LANES * p + h``. A build
sets LANES with the macro ``HTF_LANES`` (3 when it is not defined), which
the top and the partition both read, so the partitions always have the
top's lane count.

Event flow
----------

An event is a run of hit words on the hits-in bus closed by an end-of-event
word, and a run of seed words on the seeds-in bus closed by an end-of-event
word. Both end-of-event words carry the same 8-bit event number.

#. The hits load into the banks while the coarse index is built. A hit whose
   layer is above 11, or that breaks the ascending order, is dropped and sets
   the ORDER status flag. A hit that finds its bank full is dropped, and the
   event's overflow flag is set in every record of the event.
#. Once the hits are loaded and every histogram is scrubbed, the seeds of the
   event are accepted one at a time under the admission rule below. Each
   seed gets a tag from 1 to 63, in order.
#. For each seed the top computes the base predictions and windows, streams
   the window reads of the X bank to all partitions, merges the four
   partition reports, runs the stereo pass and queues the record.
#. After the seeds-in end-of-event word, and once the event's last seed has
   finished its reads of both banks, the hit buffer is free and the next
   event's hits load.

An event with more than 63 seeds stops after its 63rd seed until every
histogram is scrubbed again, and the tags restart at 1.

Coarse index
------------

Each bank has a coarse index in flip-flops. In both banks, region ``r`` of
a layer holds the hits whose x has ``x[15:12] = r``, 16 regions of 4,096 x
units a layer. The index gives, for each layer of the bank and each region, the address of the first
hit of the region. An empty region points at the next region's first address, and the
end of a layer is the first address of the next layer. Entries past the last
hit loaded read as the bank's hit count, which also expresses a full bank of
512. Each entry holds 7 bits, and three keys per bank mark where addresses
128, 256 and 384 begin. A load writes every entry up to its last hit before
any lookup, so the index needs no clear.

Sampled index
-------------

The X bank also keeps the x of every fourth hit, at addresses 0, 4, 8 to
508, in 128 sample registers written as the hits load, and the first
address of each of its six layers. A hit's load sets the first address of
its own layer, if it is the layer's first hit, and of every layer between
the last hit's layer and its own, which have no hits. A layer above the
last hit's layer starts at the hit count. The samples of layer ``L`` are
those at addresses from the layer's first address up to the next layer's
first address (the hit count after layer 5). Because a layer is sorted by x, they
are sorted too, and for a window ``[lo, hi]`` (clamped to 0 to 65535):

* the sampled start is the address of the last sample of the layer with
  ``x < lo``, or the layer's first address when there is none;
* the sampled end is the address of the first sample of the layer with
  ``x > hi``, or the next layer's first address when there is none.

Every hit of the layer below the sampled start has ``x < lo`` and every hit
from the sampled end on has ``x > hi``. Between the sampled start and the
layer's first window hit lie at most four hits, however many hits of the
layer lie below the window, and at most four lie between its last window hit
and the sampled end. A sample is written at its hit's load and is read only
after the load, so the samples need no clear. A core reset clears them with
every other register of the top, and BIST does not touch them. The samples
change only while hits load, and no seed is in its first eight cycles during
a load or in the two cycles after it, so the paths from the samples to the
lookup answers are timed over two cycles.

Base prediction and windows
---------------------------

All arithmetic is two's complement. ``>>>`` is an arithmetic shift right,
``clamp_n`` saturates to an n-bit signed range. The seed gives ``x_ref``
(16-bit unsigned), ``slope`` and ``curv`` (16-bit signed). Each layer ``L``
has the registers DZ, CQ, STEP, SCALE, WIN and DZB of the Naivasha-HTF interface.

For every layer ``L`` the base prediction is::

    base_L = clamp_20(x_ref + ((slope * DZ_L) >>> 10) + ((curv * CQ_L) >>> 10))

with 32-bit products and a 24-bit sum. The x window of x layer ``L`` covers
every hypothesis::

    lo_L = base_L + min(0, (N - 1) * STEP_L) - WIN_L
    hi_L = base_L + max(0, (N - 1) * STEP_L) + WIN_L

computed without saturation. A hit of layer ``L`` is a window hit when
``lo_L <= x <= hi_L``. The read range of layer ``L`` is empty when
``hi_L < 0`` or ``lo_L > 65535``. Otherwise it starts at the later of the
first address of X-bank region ``max(lo_L, 0) >> 12`` and the sampled start,
and ends before the earlier of the first address after region
``min(hi_L, 65535) >> 12`` and the sampled end, and it is empty too when it
ends at or before its start. So at most four hits of the read range lie
below the window, in at most two bank words.

The seed path computes the windows of two x layers a cycle and looks up
both indexes for each pair in the next cycle: layers 0 and 1 three cycles
after the accept, 2 and 3 four cycles after it, and 4 and 5 five cycles
after it. The two indexes' answers are joined a cycle later, so every read
range is known six cycles after the accept, and the stream starts in the
seventh.

X stream
--------

The X stream broadcasts exactly the window hits of the six x layers, one a
cycle, layer by layer in the stream's layer order and in address order
within a layer. A layer's window hits are the hits of its read range whose
x lies in its window, and they stand at consecutive addresses, because the
layer is sorted by x. While a stream runs, two readers share the X bank's
port, and the stream reader has priority.

The stream's layer order starts with x layer 0. The other five x layers
follow by the length of their read ranges (the range's end address less
its start address, 0 for an empty range), the longest first and the lower
layer first among equal lengths. Layers with an empty read range have no
place in the stream. The order is computed from the read ranges in the
cycle in which the stream starts, six cycles after the accept, and kept with
the stream until its end-of-stream beat. Each broadcast hit carries its x
layer, so the lanes need no order, but the candidate slots see the votes in
this order. Here and under Admission of seeds and Pipeline, "next",
"ahead", "first" and "last" layer follow the stream's layer order, and a
seed's last layer is the last one with a read range. A long read range holds many window hits, since at
most four hits of a range lie on either side of its window hits (Sampled
index). Its words of two window hits leave read cycles free, and the scout
uses them to find the first window word of the shorter layers that follow.

The stream reader covers one layer at a time, one word a read, from the
word of the layer's first window hit, or from the start of its read range
while that word is not known. The bank address is chosen from the word in
the data register beside the bank, so a word steers the read two cycles
after its own. Of the word read in the cycle before, nothing is known yet,
and every half of it from the stream's start address to the end of the read
range counts as a window hit, so a layer's first word that starts on an odd
address counts as one. A read is
made only when each window hit of its word can be launched within one cycle
of the word's data, so a word of two window hits takes two cycles. Leading
words below the window are read back to back, and a word read just after
the first word with a window hit is read again at its turn. Once the
stream's data reaches the 2,048-unit region of x that holds the window's
upper edge (``x[15:11]`` of the edge), a read cycle that neither reader
needs reads the word after the stream's next one, so that the layer's end is
known before the stream would read past it. The scout goes ahead of these
peeks, since a window inside one such region would else give every free
cycle to them. A layer ends at the end of its read range or at its
first hit above the window.

In the cycle in which the stream reader finds its layer finished, it reads
the next layer's first word at once, if each window hit of that word can
still launch within one cycle of its data. For that test the word counts as
two window hits unless it starts on an odd address, and a word of the old
layer still in flight counts with its halves in the read range. The first
word comes from the scout's table, or from the scout's word that arrives in
that cycle. When the test fails only because of the old layer's word in
flight, the first word is read all the same, since that word may lie past
the window. In the next cycle the old word's data is known: if one of
its window hits must then wait in the hold register, the first word's read
is dropped and made again in that cycle, so that no hit waits more than a
cycle. A layer whose first read is dropped cannot be found finished in the
cycle in which that read is made again. When the test fails for the hold register alone, the read
follows in the next cycle.

The next layer's first word can also be read a cycle before the change.
When the stream's next read would be its layer's last word in the read
range, the word in flight was read in the stream's own order (not as a
layer's first word, and not as a leading word), and the scout's table holds
the next layer's first word, that word is read in place of the last one.
The read stands if the word in flight ends the layer in the next cycle with
no hit left waiting in the hold register, and the layer changes with no
read in that cycle. Otherwise it is dropped, and the last word is read in that
cycle instead.

Layer 0's first words are read before the stream starts. In the fourth and
fifth cycles after the accept, layer 0's first two words are read, one a
cycle from its sampled start, in each cycle in which the stream ahead does
not read the bank and the word starts before layer 0's sampled end. Two
words hold every hit between the sampled start and the first window hit.
Their data is tested like the scout's, in address order, and a half at or
beyond the sampled end is out of range. The first half in range at or above
the window's lower edge decides: when it lies in the window, it is layer 0's
first window hit, and when it lies above, layer 0 has no window hit. A word
that reaches the sampled end without such a half also shows that layer 0 has
no window hit, and a word whose halves in range all lie below the window
moves layer 0's start past it. In the seventh cycle after the accept, when
the stream starts, a stream that starts with layer 0 takes the found first window hit as its start, or
the sampled end when layer 0 has none, or otherwise the word after the last
one read early, as a leading word, unless that lies before layer 0's read
range. Nothing read early is broadcast, and the early reads do not count in
CNT_STREAM or CNT_READS.

The scout reader uses the read cycles that the stream reader leaves free,
from the stream's first read on. It reads the layers ahead of the stream from the start of their read
ranges and notes, for each layer, the word of its first window hit or that
the layer has none. Once it has found a layer's first window hit, it also
notes where the layer's window hits end, when it can tell with one more word
at most: a first window hit in the even half of a word whose odd half lies
above the window ends the layer at that odd half; a word that ends the read
range ends the layer at the range end; otherwise the scout reads the next
word, and the layer ends at its first half above the window or beyond the
range, or stays open when both halves are window hits. It then moves to the
next layer, or sooner when the stream reaches the layer that it is
scouting. It moves past a layer that it has found empty and stops at the
seed's last layer with a read range. When the stream changes to a layer
whose end the scout noted, it ends the layer there and needs no read past
its last window hit, and no peek. The notes are read only at the change: a
note that comes later is not used, and the stream finds that layer's end
itself. The stream skips a layer that the scout found without window hits,
so a seed's last layer with a read range may end the stream before it is
reached.

The launch register takes at most one window hit a cycle. The second window
hit of a word waits one cycle in a hold register. Non-window hits are never
broadcast. When the stream starts, it keeps its own copy of its layer order
and of the bounds, end address and place of its last layer with a read
range, because the next seed's lookup rewrites the seed path's ranges while
the stream finishes.
The end-of-stream beat leaves in the cycle in which the last layer's end is
found, when no stream read is in flight and no window hit is launched or
held in that cycle. A last layer that ends at its range end still has its
last read in flight then, so its beat follows one cycle later.

Hypothesis lanes
----------------

Each lane keeps a two-port 256x16 histogram. A word holds:

======== ======= ======================================================
Bits     Field   Meaning
======== ======= ======================================================
[3:0]    votes   vote count, saturating at 15
[9:4]    mask    one bit for each x layer (stereo layers in the stereo
                 histograms) that has voted into the bin
[15:10]  tag     tag of the seed that last wrote the word, 0 if scrubbed
======== ======= ======================================================

A word whose tag differs from the current seed's reads as votes 0 and mask 0.
The layer count of a word is the number of ones in its mask.

For a hit of x layer ``j`` (layer ``L``), lane ``k`` computes::

    pred = clamp_20(base_L + k * STEP_L)
    r    = clamp_16(x - pred)
    bin  = ((r * SCALE_L) >>> 10) + 128

A lane takes every broadcast hit. It votes when the hit is a window hit and
``0 <= bin <= 255``. A vote reads the bin's word and writes back the votes
plus one (saturating), the mask with bit ``j`` set, and the seed's tag. Votes
to one bin in consecutive cycles give the same words as the same votes made
one at a time.

Candidate slots
---------------

During a stream each lane keeps four candidate slots. Each holds a bin, its
votes ``V`` and layer count ``C``. No two slots hold adjacent bins. After
each vote to bin ``b`` whose new layer count ``C`` reaches the x threshold:

#. If a slot holds ``b``, its ``V`` and ``C`` are updated.
#. Otherwise let ``A`` be the slots holding ``b - 1`` or ``b + 1``.

   * If ``A`` is empty, ``b`` takes the lowest-numbered free slot. With no
     free slot the lane's overflow flag is set, and ``b`` replaces the
     lowest-ranked slot if ``b`` ranks above it.
   * If ``b``'s ``V`` exceeds every ``V`` in ``A``, ``b`` takes the
     lowest-numbered slot of ``A`` and the other slot of ``A`` is freed.
   * Otherwise every slot of ``A`` whose ``V`` is at most ``b``'s is freed,
     and ``b`` takes no slot. A tie thus frees the slot.

Ranking, here and below, is by layer count, then votes, both higher first,
then by the lower bin (in a lane or the stereo pass) or the lower hypothesis
index (between lanes and partitions).

Peaks and reports
-----------------

After the end-of-stream token each lane reads both neighbours of every
occupied slot, one slot a cycle, on its two ports at once. A neighbour
outside 0 to 255 counts as votes 0. A slot is a peak when its ``V`` exceeds
the votes of both neighbours. The lane's result is its best-ranked peak. The
partition reports the best-ranked lane result with its hypothesis index, or
no peak, and the OR of its lanes' overflow flags. The top takes the
best-ranked of the four reports as the seed's x candidate, hypothesis ``k``
and bin ``b``.

Stereo pass
-----------

A seed with an x candidate runs the stereo pass. For each stereo layer
``L``::

    px_L  = clamp_20(base_L + k * STEP_L + (((b - 128) * DZB_L) >>> 8))
    lo_L  = px_L - WIN_L
    hi_L  = px_L + WIN_L
    r     = clamp_16(x - px_L)
    sbin  = ((r * SCALE_L) >>> 10) + 128

Window hits follow the x rules. The read range of stereo layer ``L`` is
every address of the UV-bank regions from ``max(lo_L, 0) >> 12`` to
``min(hi_L, 65535) >> 12``. The stereo pass predicts three stereo layers a
cycle and looks up the read ranges of all six at once, so the first read
issues two cycles after the take whatever layers hold the reads. The stereo
stream reads the ranges of stereo layers 0 to 5 in that order, back to back
across layers, and stops after 24 reads, which sets the record's truncation
flag when reads were left. Each
window hit read with ``0 <= sbin <= 255`` votes into the seed's stereo
histogram, with mask bit ``s``. The two stereo histograms are used by
alternate stereo passes. Slots, neighbour reads and peaks follow the lane
rules with the uv threshold. The best-ranked stereo peak confirms the track.

A seed without an x candidate skips the stereo pass and gives a no-track
record. A seed with an x candidate and no stereo peak gives a record with the
x fields and no track.

Admission of seeds
------------------

Seeds-in accepts the end-of-event word once the first rule holds, and a seed
only when all of these hold:

* the event's hits are loaded and every histogram that it uses is scrubbed;
* no X stream runs, or the current one is in the last layer that it reads,
  in its layer order, with at most four window hits left to launch after
  this cycle (held, in flight or unread before the layer's end, which is the
  range end or the first hit seen above the window), or three while that
  layer's first word starts at an odd address and is still unread, so that
  the next seed's first votes come after the lanes' neighbour reads;
* the output queue has room for a record of every seed in flight and of
  this one;
* the stereo pass is certain to take this seed's candidate within 80 cycles
  of its accept, counting 24 stereo reads for every seed ahead.

The last rule keeps the wait for the stereo pass from adding to a seed's
latency: a candidate can be ready 30 cycles after its accept (a seed with no
window reads), and the stereo pass of one seed takes at most 40 cycles, two
for the prediction, 24 reads and 14 after the last read, so a
candidate that waits in the stereo queue has its record out within 120
cycles of its accept. How long a seed's own X stream takes is given under
Pipeline.

The second rule needs a margin of five cycles. A lane's neighbour reads end
four edges after its last vote write, and a hit's vote reads port B six
cycles after its broadcast beat, so a seed's start beat, which comes a cycle
before its first hit, must follow the last hit of the seed before by five
cycles or more. The halves left are counted so that the old stream's last
hit leaves within four cycles of the accept, and the next seed's start beat
comes nine cycles after it. A layer whose first word starts at an odd
address holds a single half in it. When that half is the layer's first
window hit, the word read behind it is dropped and read again, which leaves
a launch cycle idle, so only three halves are allowed while that word is
unread. A layer change that has no read of its own is absorbed by the
accept, which follows the flag by a cycle. An assertion in the stream checks
the five-cycle margin at every start beat.

Records leave in seed order.

Pipeline
--------

Latency counts clk edges from the one that takes the seed to the one that
takes its record, with cand_ready high.

The X stream of a seed with 48 window hits in 24 bank words, whose layers
change without an idle broadcast cycle, and 24 stereo reads takes, from
accept to record out:

=================================================== ======
Step                                                Cycles
=================================================== ======
Accept to first X-bank read (prediction, index)     8
First to last X-bank read of window hits (24 words) 46
Last read to the vote of its second window hit      10
Neighbour reads, report, merge, stereo prediction   12
First to last stereo read (24 reads)                23
Last stereo read to record out                      14
Total                                               113
=================================================== ======

The stereo steps take the same cycles whatever stereo layers hold the 24
reads. The last step is 3 cycles for the UV read and its data register, 3 for the
window test, multiply and bin, 1 to the histogram's finish, 6 for the slot
stage, neighbour reads and report, and 1 for the record register.

A stream's extra cycles are idle broadcast cycles. They come from a word
with a single window hit at a layer's start or end, from a layer change whose
first word is not yet known or is read only in the cycle in which the old
layer's end shows, from reads past a layer's last window hit and peeks where
the scout noted no end, and from leading words that neither the early reads
nor the scout has read.

The sampled index bounds the reads outside the window hits: a layer's read
range holds at most two words below its first window word and at most two
after its last, however many hits lie outside the window, and layer 0's two
are read before the stream starts. The layer order hides most of the other
layers' extra reads. A layer whose window hits fill their words leaves about
one free read cycle for every two hits, and the layers after layer 0 come
longest first, so the scout reads the shorter layers ahead (at most four
reads each: two below the window, the first window word and the word after
it) while a long layer streams. A short layer whose start and end the scout
has noted costs no more reads than its window words. What remains is the
change from layer 0 to the second layer when layer 0 is too short to leave
the scout a free cycle (up to three idle cycles), and about one cycle at each
later change. Seeds with several short layers and one long one, which took
up to 128 cycles in address order, now take 113 to 118. The slowest seeds
have a layer 0 of one or two window hits with hits around them and the
other hits spread over the five other layers, such as 2, 10, 6, 6, 18 and 6,
which takes 120 cycles.

These figures are measured, not a proven bound, and the worst leaves no
cycle to spare. A cycle model of these rules found no seed above 120, with
its worst at 120 (2, 10, 10, 13, 6 and 7 window hits over the x layers, four
hits below and two above most windows), and a search of about 700,000 drawn
seeds on the RTL, with hill climbs from the slowest, found none above 120.

The figures count on both of layer 0's early reads. The admission rule
leaves the old stream at most four halves to read, and an assertion in the
stream checks at every seed that the early reads find the bank free. It has
held in every bench run and search, and it failed on a copy that admits the
next seed with twelve halves left. Without the early reads the slowest seeds
would take up to two cycles more.

The most hits that an event can hold below one seed's windows follow from
the event's definition. The X bank holds at most 512 hits, so beside the
seed's 48 window hits at most 464 can lie below its windows. Hits below a
window in lower 4,096-unit regions lie outside the read range and cost no
read, and the order check accepts equal x values in a layer, so any number
of hits fits between a region's start and a window's lower edge: all 464
can lie below one layer's window, in its first region, or be shared out
over the six layers. Without the sampled index the stream read such hits
one word a cycle, up to 232 leading words and 345 cycles for a full bank
below layer 0's window. With it, at most two words of each layer lie below
the first window word whatever the count, and the bench's full banks take
113 cycles.

The bench's seeds give these figures (the review run holds the W1, W2 and W3
cases, the cases run S3 and its sweep; "top" places each layer's window hits
in the 2,048-unit region of its window's upper edge):

=========================================================== ===========
Seeds with 48 window hits and 24 stereo reads                Cycles
=========================================================== ===========
S3 event and its sweep of 1,190 seeds                       113 to 118
V3, and full banks with 464 hits below the windows          113
W1: S3 windows with 0 to 6 hits below each window in its    113 to 117
first region (900 seeds)
W3: window hits drawn over the six layers, 1 to 16 a layer, 113 to 119
four hits read below each window, at the bottom or the top
W2: 2, 2, 2, 2, 2, 38 and 38, 2, 2, 2, 2, 2 and              116 to 117
2, 2, 38, 2, 2, 2, bottom or top
W2: 1, 1, 1, 1, 1, 43 and 1, 1, 43, 1, 1, 1 and              113 to 116
43, 1, 1, 1, 1, 1 and 1, 1, 1, 1, 5, 39
W2: 3, 3, 3, 3, 3, 33, bottom or top                        116 to 117
W2: 1, 1, 1, 1, 22, 22, bottom or top                       116 to 118
W2: 4, 4, 4, 4, 16, 16 and 1, 15, 1, 15, 1, 15               115 to 116
W2: 0, 0, 0, 0, 0, 48, four hits read around each empty      115
window (x threshold 1)
W2: 2, 10, 6, 6, 18, 6 and 2, 6, 18, 6, 6, 10, bottom or     118 to 120
top
=========================================================== ===========

A hit's path from the X-bank read of its word to its vote write:

==== ====================================================
Edge Step
==== ====================================================
0    X bank samples the read address
1    both halves registered beside the macro, window test
2    broadcast launch register, centre of the top strip
     (the second window hit of a word at 3)
3    partition input register
4-7  prediction, residual, two-stage multiply, bin
8    histogram read on port B
9    vote write on port A, from the read data (the second
     window hit of a word at 10)
==== ====================================================

The timed read is the X-bank read whose word is launched. An earlier scout
or peek read of the same word, or a stream read of it that was dropped, does
not count.

The vote at edge 9 writes a word computed from port B's read data without a
register. A vote to the same bin at edge 9 reads a word that port A writes at
that edge, so the lane takes it instead from a forward register written with
the edge-9 word. The select is registered a cycle earlier, and the tag check
follows the select.

Scrub
-----

Every histogram is scrubbed to tag 0 between events, 128 cycles on both
ports. A lane histogram's scrub starts after the event's last neighbour read
in that lane, and a stereo histogram's after its last record. The scrub runs
while the next event loads. Histograms are also scrubbed after a core reset
and after a BIST run, before any seed is accepted.

Resets
------

``rst_n`` clears the whole ``clk`` domain: registers, index, queues, streams,
counters and BIST results. Histograms and banks keep their contents and are
scrubbed or overwritten before use. ``presetn`` clears only the APB side of
the bridge and the synchronizers of the BIST status pins. Each reset is
asserted asynchronously and released through a two-stage synchronizer in its
own domain. The APB side of the bridge also takes the core reset through a
synchronizer of its own, which clears its handshake, answer and
``apb_pready`` together at once and releases them at a ``pclk`` edge. The
bridge's request address and data have no reset, so that a request that the
core is taking when ``presetn`` falls reaches it whole.

While ``rst_n`` is low or being released, ``hit_ready``, ``seed_ready`` and
``cand_valid`` are low, and an APB access waits with ``apb_pready`` low. It
completes once the core leaves reset. A read then returns the values after
reset, and a write that was open when the core reset began completes without
effect. The bridge takes a write as open when ``apb_psel`` was high at the
first ``pclk`` edge after ``rst_n`` fell, which means its setup phase began
before the fall, and makes every later write after the reset. When
``rst_n`` falls within a flop's resolution time of a ``pclk`` edge, a write
whose setup phase starts at that edge can count either way. So can a write
open at a core reset that falls less than two ``clk`` cycles and six
``pclk`` cycles after ``rst_n`` or ``presetn`` rose. After a core reset each
input bus drops words until its next end-of-event word, and the two buses
resume at the same event (see the Naivasha-HTF interface).

Both resets must be held low for at least 100 ns with both clocks running.
That covers two cycles of the slower clock for the synchronizers of the
other domain, and every pipeline, which a reset clears at once.

Memory BIST
-----------

A BIST start written over APB is a request. The core stops accepting hits and
seeds, and waits until every accepted seed has its record in the output
queue. All march engines then start together: one in each partition for its
lane histograms and one at the top for the two banks and the two stereo
histograms. Each two-port macro runs March C- through port A and then port B,
and each single-port macro runs it once, all through the macros' own BIST
ports. A comparator at each macro's read data keeps its pass or fail and its
first failing address. A run takes 5,133 core cycles as BIST_CYCLES counts
them, against 12,000 allowed: 5,120 accesses of March C- on two ports of 256
words, 8 cycles of enable changes and 5 register stages.

The macros' BIST_EN changes only with every enable low in the cycle before
and the cycle after. After the run the index is cleared, every histogram is
scrubbed and the buses resume as after a core reset. The output queue keeps
delivering records during the run.

Test modes
----------

Full scan uses 16 chains. Each partition has four balanced segments, the top
sixteen. Chain ``i`` is top segment ``i`` followed by segment ``i mod 4`` of
partition ``i div 4``. Clock gates have their test enable on ``scan_en``,
except the macros' clock gates, which stay off while ``scan_mode`` is high.
In ``scan_mode`` the reset synchronizers are bypassed from the pins and the
APB side is clocked from ``clk`` through a clock multiplexer.

Clock gates
-----------

The kit has no flip-flop with a load enable, so every register group of the
top that is written under a condition is clocked through a clock gate
(``htf_clock_gate``, the kit's latch-based gate with a test enable) in place
of a multiplexer. The gate opens for the cycles in which the group was
written before, and the register takes its new value on each gated edge.
Where the exact condition comes from deep logic, such as a compare on a bank
word, the gate opens on a simpler condition that contains it and the exact
one stays in front of the flops. Groups under six bits, pipelines that load
every cycle and the histogram engines inside ``htf_vote_hist``, which the
partition shares, keep plain clocks.

================ ============================================ ====== =====
Unit             Group                                        Bits   Gates
================ ============================================ ====== =====
Hit buffer       input word, last hit, write address and      190    9
                 data, X partner, counts, read data, UV read
                 address
Coarse indexes   entry words (one gate an entry), quarter     1,400  200
                 words, seen key
Sampled index    samples (one gate a sample), layer starts    2,102  134
Seed path        seed words, tag, words of each step          684    7
Stream           launch, reader, scout, scout notes, early    369    13
                 read and answer, broadcast, parameter bus
Stereo pass      seed queue (seed, base pairs, candidate,     1,061  35
                 report of each entry), engine, predictions,
                 layer words, read
Output queue     head record                                  57     1
Registers        geometry words, answer, thresholds           1,046  68
APB bridge       request, read data (APB clock), access       90     3
                 (core clock)
BIST controller  cycle counters                               64     2
Sequencer        hit, seed and event numbers                  24     3
All                                                           7,087  475
================ ============================================ ====== =====

Of the top's 9,449 flops, 7,087 sit behind these gates. Every gate of a
register group has its test enable on ``scan_en``, so that its flops shift
and capture in the shift mode as plain flops do. Each gate is also open
while its unit's reset is low, because a reset held low from power-up has no
edge and the flops behind a closed gate would see no clock in simulation. The reset itself is asynchronous and reaches every flop directly.
In mbist the gates follow their functional conditions, which the BIST run
holds still, and the hit buffer's read data registers open on the BIST
reads as well. The macros' clock gates are apart from these: their test
enable is tied low, and they stay off while ``scan_mode`` is high.

The gates' enables are timed as data to the gate in every mode, with the
gate's own setup and its earlier clock. A gate of up to 16 flops drives them
through one level of buffers, one for each cluster of at most eight flops
and 150 um, and a larger gate gets a tree of its own from the tree builder. The flops that no
gate clocks hang in clusters of eight behind two buffers, the first in place
of a gate, so that every sink of a tap's tree has a gate's or a buffer's
delay and a level of branches behind it. Hold at the fast corner is met by
that balance and by the hold repair after the tree, as for any other flop.
The scan chains take the flops of one gate one after another, so that a
shift path crosses between two gates' trees only where a chain leaves a
gate's group.

The event counters, the sampled index's lookup registers and the histogram
engines of the stereo pass keep their load enables. Behind a gate the
counters' incrementers came out of synthesis as ripple chains that missed
the clock, and the lookup registers, which launch the top's longest paths,
lost the time of a gate and a branch. The engines sit in ``htf_vote_hist``,
which the partition shares.

Each port of the sampled index keeps four copies of its window and sample
bounds, one for each group of 32 samples, and a copy feeds only its group's
compares. With one copy, each window bit drove about 250 compare inputs
spread over the whole sample array, and the placement repair could string
such a net into a chain of 16 buffers. The copies load together and always
hold equal values.

Spare cells and metal-only changes
----------------------------------

Both levels carry spare cells, so that a change of function found after
tape-out can be made in the metal layers alone. The spares hold no function
and change no unit or schedule. They stand in sites, each a cluster of the
cells that one small fix of control logic takes.

The fixes that the control logic of either level could need, and their
cells, set the site's mix:

=================================== ===============================================
Fix                                 Cells
=================================== ===============================================
Sticky status bit                   a scan flop, OR2 to set it, AND2 to clear it
Changed condition in a state        NAND2 or NOR2, NAND3 or NOR3, AOI21 or OAI21,
machine or handshake                an inverter
Register field of two bits          two scan flops, two MUX2 for the load enable,
                                    AND3 for the address decode
Extra term in a compare             XOR2 or XNOR2, and an AND3, OR3 or NOR3 to merge
                                    it with the others
New gated group                     a clock gate, OR2 for its enable, a size 4
                                    buffer for its branch
Wire longer than about 150 um       a size 4 buffer or inverter
=================================== ===============================================

A site takes the largest count of each cell over these fixes, and both
polarities where a fix may need either. The flop is the kit's scan flop with
reset (``sg13g2_sdfrbpq_1``), as the chains use, and the gate is the kit's
latch-based gate with a test enable (``sg13g2_slgcp_1``), as the register
gates use.

============================= ================== ===== ========
Kind                          Cell               Count Area um2
============================= ================== ===== ========
Scan flop with reset          sg13g2_sdfrbpq_1   2     127.01
2:1 multiplexer               sg13g2_mux2_1      2     36.29
NAND2, NAND3                  sg13g2_nand2_1/3_1 1, 1  16.33
NOR2, NOR3                    sg13g2_nor2_1/3_1  1, 1  16.33
AND2, AND3                    sg13g2_and2_1/3_1  1, 1  21.77
OR2, OR3                      sg13g2_or2_1/3_1   1, 1  21.77
AOI21, OAI21                  sg13g2_a21oi_1,    1, 1  18.14
                              sg13g2_o21ai_1
XOR2, XNOR2                   sg13g2_xor2_1,     1, 1  29.03
                              sg13g2_xnor2_1
Inverters, size 1 and 4       sg13g2_inv_1/4     2, 1  21.77
Buffers, size 2 and 4         sg13g2_buf_2/4     1, 1  23.59
Clock gate                    sg13g2_slgcp_1     1     30.84
Tie low                       sg13g2_tielo       7     50.80
Site                                             29    413.68
============================= ================== ===== ========

The 22 logic cells have 54 inputs. Every input is tied low through one of
the site's own ties, eight inputs to a tie at most (the fanout limit), so
that nothing floats and no tie serves two sites. Outputs stay open. The
combinational cells and the ties are kept from the repairs. The flops are
not, because the tree builder stops on a kept flop, but their clock and
reset are tied, so no tree reaches them, and each holds 0 from its reset.
The spare flops are on no scan chain, so the 16 chains keep their lengths
and balance. Every spare's instance name holds ``spare``, as
``spare_<site>_<kind>_<copy>``, and the ties' nets are
``spare_<site>_low_<n>``.

Reach
~~~~~

A metal fix wires a signal from its source to a spare and on to its load. A
site within the reach R of both gives a wire of at most 2R. The plan gives
that wire about 0.5 ns of the 8.000 ns cycle at the slow corner (6%), which
a control path with a few nanoseconds of slack can afford. A weak spare gate
(NOR2 of size 1) drives the site's size 4 buffer beside it in about 0.15 ns,
and the buffer drives the wire. At the platform's wire parasitics
(2.07 ohm/um and 0.173 fF/um), 700 um of wire and a pin load 0.126 pF, for
which the slow Liberty gives the buffer 0.27 ns, and the wire's own RC adds
0.09 ns. R is therefore 350 um (Manhattan), and every standard cell of
either level must lie within it of a complete site.

Places
~~~~~~

The sites are inserted after global placement, by the flow's spare step
at each level, which finds their places by query:

#. Each group of control registers gets a site at the middle of its cells.
   At the top, where the count allows, more sites stand on a lattice of
   half the reach over the middle half of each group's cells, where at
   least ten of its cells lie within a quarter of the reach. The groups are
   the register file, APB bridge, BIST controller, sequencer, stream,
   stereo pass and output queue at the top, and each lane's histogram
   control and peak extractor, the report and the march engine in the
   partition.
#. The rest of the level is covered greedily. Of the candidate places on
   the rows (every tenth row, every 40 um), the one that reaches the most
   20 um bins not yet covered is taken, until every bin is covered. The
   bins are those of the cells and those of all free row area, since the
   clock tree, the port buffers and the repairs add cells after the sites
   are chosen, also where global placement left none. A bin that holds
   cells counts within 85% of the reach, which leaves room for the cells
   that the repairs move; a bin of empty rows counts within 95%, which
   leaves room for the site's own cells about its place. A candidate
   within a quarter of the reach of a site is passed over while another
   still reaches a bin not yet covered.

Each site's cells are laid side by side on three adjacent row pieces about
its place, on the rows' sites and in their orientation, clear of
blockages, fixed cells and the sites built before it, and are held there
from the start. Detailed placement then moves the level's cells around
the site and cannot scatter the site's cells among dense logic. A site
that finds no such rows within 40 um of its place is left to detailed
placement and says so in the placement log. The spare cells stay held for
the later repairs, which move cells off sagging rails and along late
paths. The report holds every cell of a site within 50 um of the site's
centre.

The partition and the top then hold the sites given in Floorplan, between 1%
and 2% of each level's standard-cell area. ``make spares-part`` and ``make
spares-top`` report each level's sites, their cells by kind, their share of
the area and the largest distance from a standard cell to a complete site,
and fail where a site is incomplete, an input is not tied by its own site
or a cell lies beyond the reach.

Using a site
~~~~~~~~~~~~

A metal-only change keeps every base layer: wells, implants, Activ,
GatPoly and Cont stay as released, and so do the cells and their places,
fill included. It may change Metal1 to Metal5 and Via1 to Via4 in the
signal area. The power grids on TopMetal1 and TopMetal2 and the pins stay
as they are. To use a spare input, cut its Metal1 or Metal2 stub from the
site's tie net and wire it to the new signal. An output is wired from its
pin.

A spare flop joins a clock by a wire from its CLK pin to a leaf of the tree
near it, or to the output of the site's clock gate, within the fanout limit
of eight. Its reset is taken from the nearest leaf of the core reset's tree.
To join a scan chain, the flop is wired between two flops of one chain:
its SCD from the first flop's Q, its Q to the second flop's SCD, and its SCE
to the nearest leaf of the scan_en tree. The chain then grows by one. A
second flop goes onto another chain of the same partition or top segment,
so that the chains stay within two flops of each other, and the scan
segment files written by the stitch are changed to match, as the scan shift
test reads them.

Each metal-only change owes its own sign-off configuration with the same
limits and a ``[frozen]`` table that starts from the released database and
keeps its base layers, pins, pin order and outline, with the layers that it
must not touch named (TopMetal1, TopVia1, TopMetal2 and TopVia2). The RTL change stands as a patch that make applies to
a copy of the released RTL, so that make still rebuilds the released
database. The change has its own targets, and the spare report is run on
its layout, where a used site is no longer complete and the reach is judged
over the sites left.

ECO 1
~~~~~

ECO 1 adds two sticky bits to STATUS, [5] X_OVERFLOW and [6] UV_OVERFLOW,
as the Naivasha-HTF interface describes them. Each is set in the cycle in
which a record with its flag (record bit 3 or 4) is delivered, with
``cand_valid`` and ``cand_ready`` high, and is cleared by a write of 1 to it
in the same way as the other sticky bits. The register file holds them as
``status_overflow[1:0]``.

Since release 1.8 the change is in the sources: the RTL, the model and the
bench carry it, the synthesis builds the two bits from ordinary cells, and
every spare site of both levels is free again. What follows describes
release 1.7, where ECO 1 was made in the metal layers of release 1.6's top
and which rebuilds from its own commit. There the change was made on
release 1.6's final top database by ``make eco1``, whose edit step finds
every object by query and prints what it found. Each bit is built as
follows, with ``q`` the bit's flop and ``W`` the write select that the three
old sticky bits share.

====================== ============================================ =====================================
Term                   Logic                                        Spare cells
====================== ============================================ =====================================
delivery of a flag     AND3 of cand_valid, cand_ready and the head  site 13: AND3 and a size 4 buffer
                       register's record bit                        (X), NAND3 and a size 4 inverter (UV)
clear                  NAND2 of ``W`` and the bit's write data      NAND2 of the bit's register site
next state             ``delivered | (q & clear_n)``, an AOI21 and  AOI21 and inverter of the site
                       an inverter
STATUS read decode     NOR2 of acc_write and the net that misses    NOR2 of site 42, shared
                       the STATUS address
read term              NAND3 of acc_valid, the read decode and      NAND3 of the site
                       ``q``
read leg               the read mux's leg with the most slack,      site 42: AND2 (X); site 4: MUX2 with
                       ANDed with the read term                     A0 tied low (UV), since the AND2's
                                                                    output is shut in on Metal2
====================== ============================================ =====================================

The register sites are the two complete sites nearest the write select, 42
(X) and 4 (UV), and both delivery terms share site 13 beside the output
queue, so that every standard cell still lies within 329.2 um of a
complete site. The read of each bit enters the read register's D through
the leg of its NAND4 with the most slack at the slow corner, before
``acc_rdata``, in the ``clk`` domain: leg D (5.22 ns) for bit 5 and leg C
(5.17 ns) for bit 6, both the lane-count legs.

Each flop shares the ungated leaf of its two chain neighbours, so that the
shift path has no skew to hold against, and joins the nearest core reset
leaf and scan_en leaf with room:

========== ================================= ====================== ====================== ================================
Bit        Clock leaf (loads before, after)  Reset leaf             scan_en leaf           Chain and neighbours
========== ================================= ====================== ====================== ================================
X [5]      clock_plain_134_branch_0_out 4, 5 clknet_leaf_331, 7, 8  clknet_leaf_398, 2, 3  4, after u_bist_ctrl.fail, 570 to
                                                                                           571 flops
UV [6]     clock_plain_100_branch_0_out 4, 5 clknet_leaf_202, 7, 8  clknet_leaf_398, 3, 4  2, after u_regs.count_value[0][17],
                                                                                           570 to 571 flops
========== ================================= ====================== ====================== ================================

The edit uses 17 spare cells and changes N = 49 nets: 17 new nets, 13 tie
nets that lose the inputs now in use, the two read legs that it cuts, the
two chain nets that now end at the new flops, and the 15 nets that gain a
load (the head register's bits 3 and 4, cand_valid, cand_ready, the write
select, the address decode, acc_valid, acc_write, the write data bits 5 and
6, and the clock, reset and scan_en leaves). The edit's log lists them.
Only these nets are routed anew: the router
runs in a scratch session from the edit's DEF, where every other net is
made special with its wires as fixed boxes, and the routed nets are spliced
into the edit's DEF.

The release 1.7 run record gives the worst setup and hold path through each
changed net in every mode and corner. At the slow corner in func the new
paths have at least 1.86 ns of setup slack and 0.64 ns of hold slack.

Floorplan
---------

The die is a 2:1 rectangle of 3,640 by 1,820 um. The four partitions stand
in a row along its north side, all in R0, ``u_part0`` at the west, with
channels of 39.84 um that hold no cells. The channel is the width that
brings the partition pitch to the largest multiple of the 0.48 um vertical
track pitch under the partition's width plus 40 um, so that every partition
pin lands on a top-level track. The top's own logic and its four macros
fill the strip below the row, between the partitions and the link block on
the south edge. The two hit-buffer banks stand in the middle of the strip
with their pins facing north, flanking the hits-in pins, and the broadcast
launch registers sit between them and the partitions. The stereo histograms
and the stereo pass are in the west third beside the candidates-out pins,
and the seed path in the east third beside the seeds-in pins.

The outline was fixed at RTL freeze (commit 363c158) as follows. The four
partitions of 784.8 um and three channels of 39.84 um make a row 3,258.7 um
wide. The row stands flush with the north edge of the core, and the strip
under it is as high as the die's 2:1 shape leaves once the width holds the
row with bands of about 190 um at each end for the west-edge logic and the
east end of the seed path: 3,640 um wide gives 1,820 um high, a core 20 um
inside the die, and a strip of 658 um under the first partitions of 1,160.5
um. The partitions have since been resized to 1,096.2 um (below), and the
strip grew to 683 um. It holds a 512x32 bank of 191 um at its south edge and
leaves about 475 um above it for the top's logic, which places at about 72%
of the core's free area with the partitions and macros counted as fixed.

The top's own size is planned from release 1.5 (runs/release-1.5.rst, commit
b273672): 60,046 cells at synthesis, 9,129 of them flops and 478 register
clock gates, and 75,409 cells of 1,263,022 um2 placed after the ECO, by
sign-off's figures. The strip's 2,150,935 um2 of rows hold 54.0% of their
area in cells and the bands beside the outer partitions, 370,428 um2 of
rows, 27.6%. With the partitions and macros counted as fixed, the top fills
77.9% of the core's free area. The strip's share is printed by ``make
check-floorplan-top-routed`` on the final layout.

The spare sites take between 1% and 2% of each level's standard-cell area.
At release 1.5's sizes, about 267,000 um2 in the partition and 1,282,000 um2
at the top, a site of 413.7 um2 allows 7 to 12 sites in the partition and
31 to 61 at the top. Covering every cell within the reach takes about 8
sites in the partition, whose macro column leaves two strips of rows
beside it, and about 30 at the top, so the top has room for sites at half
the pitch over its control logic and the partition has room for a site at
the middle of each lane's control only. The partition's utilization rises
by about 0.5 of a point with its spares and must stay within 51% to 53%.
With the spares in place the tree builder clustered the partition's flops
differently and the repairs after it spent about 3,000 um2 more than in
release 1.5, which put the routed partition at 53.07%, so the partition now
gives slack beyond the target back for area during its repairs, as the top
does.
The check at global placement projects the cells without the spares, which
are inserted after it, and the check on the routed partition counts them.

In release 1.6 (runs/release-1.6.rst, commit 6a9ff68) the partition holds
11 sites, 4,550.5 um2 or 1.66% of its standard-cell area, with every cell
within 272.5 um of a site, and routes at 52.88%. The top holds 44 sites, 14
of them over its control logic, 18,202.1 um2 or 1.41%, with every cell
within 280.4 um. The top's strip then holds 55.2% of its rows' area in
cells (54.5% without the spares) and the bands 28.7%.

In release 1.10 (runs/release-1.10.rst), at 8.000 ns on the same outlines,
the sites cover all free row area. The partition holds 12 sites, five over
its control logic and seven to cover the rest, 4,964.2 um2 or 1.83% of its
standard-cell area, with every cell within 278.4 um of a complete site, and
routes at 52.67%; its tree, built with no skew on purpose, has 339 buffers.
The top holds 50 sites, 14 over its control logic, 20,684.2 um2 or 1.55%,
with every cell within 283.5 um, and every site's cells within 22.7 um of
its centre at both levels.

In release 1.11 (runs/release-1.11.rst) the partition is release 1.10's.
The top, laid out anew, holds 47 sites, 14 over its control logic and 33 to
cover the rest, 19,443.1 um2 or 1.43% of its standard-cell area, with every
cell within 285.9 um of a complete site.

.. image:: partition.png
   :width: 300

The picture shows the routed partition, drawn by ``make pictures``: the
three lane macros in their column, the pins on the south edge and the
density of the standard cells.

The partition's core is 775.2 by 1,088.6 um (1,615 sites of 0.48 um and
288 rows of 3.78 um) inside a die of 784.8 by 1,096.2 um, 860,300 um2. The
width is the one planned for the row. The height gives 52% utilization at
the routed cell area: the routed partition of run part-route-1 held
266,900 um2 of cells and 172,600 um2 of lane macros, and 439,500 um2 at 52%
is 845,200 um2 of core, or 1,090 um at the fixed width, rounded down to 288
rows. The first core (305 rows) was sized from the first synthesis with an
allowance of 18% for the tree and repair, but the cells grew only 5% from
global placement to routing, so it routed at 49%. The freed 64 um of height
went to the top's strip.

The lane macros stand in one column in R0 in the middle of the core, each at
the top of a slot of 82 rows with its lane's logic in the band under its pin
edge. The broadcast input, parameter registers, report and march engine sit
in a band of about 160 um at the south end, beside the partition pins. Rows
stop 8 um short of each macro's west and east edges and 2 um short of its
north and south edges. With a 2 um margin on every side, the global route of
the smaller core found its tightest area at the south-west corner of lane
0's macro, where cells packed against the macro edge left the routes that
pass the corner 98% of the capacity that detailed routing can fill. The
wider side margin leaves those tracks to the routes, and the tightest area
then read 90%, in the west column beside lane 0's macro. Every partition pin
is on the south edge, on Metal4 at a 3.84 um pitch, grouped as broadcast,
parameters, clock and reset, report, BIST and scan.

The south pins of the top run west to east as ``cand_data[0]`` to
``cand_data[63]``, ``cand_valid``, ``cand_ready``, then the hits-in bus and
the seeds-in bus in the same way, on Metal4 every 3.36 um, each bus in its
third of the die. APB, the clocks, the resets, scan and the BIST status pins
are on the west edge, on Metal3 every 4.2 um, north to south in the order of
the port table of the Naivasha-HTF interface, each bus LSB first.

Signals route on Metal2 to Metal5 at both levels. The partition carries its
grid on Metal5 and TopMetal1, with Metal5 straps across the lane macros'
Metal4 supply pins and its TopMetal1 straps as its supply pins. The top adds
TopMetal2 straps, 10 um wide with 20 um gaps, over the whole die, which join
the partitions' TopMetal1 pins and are fed at both die edges.

The clock enters at the west edge and runs as a trunk along the north side
of the strip, with a branch to each partition's clk pin delayed to the top's
mean register arrival less that partition's insertion delay, and branches to
the SRAM clock gates and the APB clock multiplexer. Each partition builds
its own tree from its pin. Trees keep a fanout of 8 at most.

Clocks and modes
----------------

======= ========= ====================== ================================
Mode    clk       pclk                   Held by case analysis
======= ========= ====================== ================================
func    8.000 ns  20 ns, asynchronous    scan_mode 0, scan_en 0, the top's
                                         march engines' enables 0
mbist   8.000 ns  20 ns, asynchronous    scan_mode 0, scan_en 0, the top's
                                         march engines' enables 1
shift   40 ns     from clk               scan_mode 1, scan_en free
======= ========= ====================== ================================

The core clock is closed at 8.000 ns, the 125 MHz speed grade, since a layout
that meets it meets the required 115 MHz (8.695 ns) as well. Release 1.7,
the last layout closed at 8.695 ns, rebuilds from its own commit.

The enables select the top's macros' BIST ports. No BIST pin of the
partition is held by case analysis. The run request from the top's BIST controller to each
partition's ``bist_run`` feeds only registers and is timed in every mode,
within the partition's 5.5 ns budget for ``bist_*``, because the top's
engines start one cycle after it to run in step with the partitions'.

Setup uncertainty is 0.26 ns and hold uncertainty 0.05 ns in every mode, with
5% derates. Every crossing and asynchronous input is bounded by
``set_max_delay`` of at most 8 ns.

Partition ports
---------------

Every port of ``htf_part`` is on its south edge. Inputs are registered at the
partition's edge and outputs come from registers.

======================= === =================================================
Port                    Dir Use
======================= === =================================================
clk, rst_n              in  core clock and the top's released core reset
part_id[1:0]            in  partition index p
bc_valid                in  a hit beat
bc_start                in  start of a seed's stream (no hit)
bc_eos                  in  end of a seed's stream (no hit)
bc_x[15:0]              in  hit x
bc_layer[2:0]           in  x-layer index j of the hit
bc_vote                 in  the hit votes; every broadcast hit is a window
                            hit, so the top holds it high on hit beats
prm_valid               in  parameter write
prm_addr[4:0]           in  parameter address
prm_data[19:0]          in  parameter value
prm_cnt_sel[1:0]        in  lane whose hit count pk_cnt shows
pk_valid                out one-cycle report after each end-of-stream token
pk_found                out some lane has a peak
pk_hyp[3:0]             out hypothesis index of the best peak
pk_bin[7:0]             out its bin
pk_layers[2:0]          out its layer count
pk_votes[3:0]           out its votes
pk_overflow             out OR of the lanes' overflow flags for the seed
pk_busy                 out a stream, neighbour reads or a scrub is running
pk_cnt[31:0]            out hits taken by lane prm_cnt_sel
bist_run                in  the march engine owns the lane macros
bist_done               out the engine has finished, until bist_run falls
bist_fail[LANES-1:0]    out fail flag of each lane macro
bist_addr[10*LANES-1:0] out {port, address[8:0]} of each lane's first failure
scan_mode               in  test mode; holds the macro clock gates off
scan_en                 in  scan shift enable
scan_in[3:0]            in  segment inputs
scan_out[3:0]           out segment outputs
======================= === =================================================

At most one of bc_valid, bc_start and bc_eos is high in a cycle. A seed's
stream is a start beat, its hit beats and an end-of-stream beat. The start
beat copies the shadow parameters into the active ones. The top writes the
next seed's shadow parameters after the current seed's start beat and before
the next start beat.

======== ================== ============================================
prm_addr Register           Value
======== ================== ============================================
0 to 5   base of x layer j  [19:0] base_L, signed (shadow)
6        tag                [5:0] seed tag (shadow)
7        x threshold        [2:0]
8 to 13  STEP of x layer j  [15:0], signed
16 to 21 SCALE of x layer j [11:0], unsigned
24       counter clear      [2:0] restarts every lane's hit count from this
                            value, the hit beats broadcast after the
                            clear's write while this word waited for the bus
25       scrub              scrubs every lane histogram to tag 0
======== ================== ============================================

The report of a seed comes 12 cycles after its end-of-stream beat reaches the
partition, 7 cycles after the last vote. A scrub takes 128 cycles plus a few of pipeline, and pk_busy
covers it. The top sends configuration values whenever their registers are
written and after a core reset, which also resets the partition's copies to
the register defaults.

The march engine starts when bist_run rises. It waits two cycles with every
macro enable low, raises BIST_EN, waits two more, runs March C- on port A and
then on port B of each lane macro, lowers the enables, waits two cycles,
drops BIST_EN, waits two more and raises bist_done. Results hold until the
next run.

Port budgets
~~~~~~~~~~~~

The partition is timed alone against budgets at its ports, counted from the
mean clock arrival at its registers. The broadcast and parameter buses
leave registers at the centre of the top strip and the reports are captured
there. At the 8.000 ns period of the speed grade each side of the edge
keeps 3.5 ns: outside, 0.45 ns of clock to output, 1.70 ns of repeated wire
over the 1.5 mm to the farthest partition, 0.35 ns of fanout to the four
pins and 0.50 ns of clock skew between the strip and the partition; inside,
8.000 - 3.5 - 0.26 = 4.24 ns for the port buffer, the wire to an edge
register and its setup. The BIST ports are levels that change only with every
macro enable low in the cycles before and after, and they run up to about
4 mm of repeated wire to the controller at the west end of the strip, so
they take 5.5 ns outside, which leaves 8.000 - 5.5 - 0.26 = 2.24 ns for the
edge register inside. No transfer on them depends on one cycle. In shift the scan ports take half of the 40 ns
period, and outside shift they carry no data and take the buses' budget.
The fastest launch at the top (clock to output and a short wire at the fast
corner) gives every input 0.3 ns of hold.

============================ ============ ========== =========== ==========
Ports                        Modes        Input, max Output, max Input, min
============================ ============ ========== =========== ==========
bc_*, prm_*, pk_*, part_id   all          3.5 ns     3.5 ns      0.3 ns
bist_*                       all          5.5 ns     5.5 ns      0.3 ns
scan_*, scan_mode            func, mbist  3.5 ns     3.5 ns      0.3 ns
scan_*, scan_mode            shift        20 ns      20 ns       0.3 ns
============================ ============ ========== =========== ==========
