Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who had only the requirements and the plan. Each finding below was shown
on a concrete case. The table gives the fix that the specification now
carries and the test or run that covers it. Test names are runs of the
top-level testbench (``+test=NAME``).

First review
------------

===== ======== ============================================ ============================================ ==========================
Id    Severity Failing case                                 Fix                                          Covered by
===== ======== ============================================ ============================================ ==========================
R1    serious  with seed_valid held high, the next seed was  seeds-in accepts a seed when the current     workload (seed_cycles)
               accepted at the current seed's first read     stream has 3 reads left and the output
               and its record took about 153 cycles          queue has room
R2    serious  an 80-hit event let seed 1 vote at cycle 96   each macro's scrub starts after its last     review
               while the 128-cycle scrub still ran, so       user, and the first seed waits for every
               stale words read as live                      scrub; a rescrub after 63 seeds
R3    serious  back-to-back 48-hit seeds vote 48 times in    the rate is counted per lane over each       workload (vote_rate_pct,
               51 cycles, and a rate over broadcast cycles   seed's stream from the lanes' own counts;    seed_interval_cycles,
               reads 100 by construction                     interval and workload rate printed           workload_hit_rate_pct)
R4    serious  a BIST start during a stream raised BIST_EN   the start is a request: acceptance stops,    review, cases
               with functional enables high and lost hits    the core drains, then BIST runs
R5    serious  with cand_ready low, records of seeds in      an output queue with a slot for every seed   random, backpressure
               flight had nowhere to go                      in flight, and admission only with room
R6    serious  the buses carried no event boundary           end-of-event words with event numbers,       review, resets
                                                             drop after reset, full-bank drop and flag
R7    serious  a split track filled both of two slots and    four slots, adjacent bins share a slot, a    review
               a lone track was lost                         tie frees the slot
R8    serious  capture paths into the APB bridge were        shift mode leaves scan_en free and the       top-route-1, shift hold
               untimed in scan mode                          clock multiplexer is balanced against clk    report at each corner
R9    serious  macro hold is 0.94 to 1.02 ns behind a        about 1.1 ns of delay or an earlier macro    part-route-1, top-route-1
               gated clock, not 0.85 ns                      clock on every macro input
R10   serious  48 x hits and 36 stereo hits took 122 cycles  the stereo stream stops after 24 reads and   review
                                                             flags the record
R11   minor    a core reset during BIST dropped BIST_EN and  macro clock gates stay off in scan_mode,     resets
               BIST_MEN together; scan shift clocked macros  enables reset low first
R12   minor    a stream with no votes had no last vote to    an end-of-stream token on the broadcast      review
               start the neighbour reads
R13   minor    bist_done and bist_fail could disagree for    fail sticky, both pins from one              bist_fault
               a pclk cycle                                  synchronized done
R14   minor    chains could differ by two flops, not one     the plan says two; the scan check measures   scan check
===== ======== ============================================ ============================================ ==========================

Second review
-------------

===== ======== ============================================ ============================================ ==========================
Id    Severity Failing case                                 Fix                                          Covered by
===== ======== ============================================ ============================================ ==========================
S1    serious  a core reset or BIST run in mid-event let     end-of-event words carry an event number;    cases
               hits-in resume one event after seeds-in       the bus that is behind drops until both
                                                             stand at the same event
S2    serious  seeds with 6 x-window hits and 24 stereo      admission also waits until the stereo pass   cases
               hits arrive every 11 cycles, faster than      is certain to take the candidate within 80
               the stereo pass                               cycles, counting 24 reads a seed ahead;
                                                             records stay in seed order
S3    serious  480 evenly spread hits and a window 1.6       two hits a bank word, a stream reader that   cases
               regions wide read 60 to 90 hits for 48        starts at the first window hit and a scout   (wide_region_seed_cycles,
               window hits, so the seed took 140 cycles      that finds it ahead, X-bank regions of       S3 sweep)
                                                             2,048 x units and layer-change reads before
                                                             the old layer's end is known; at most 120
                                                             cycles with 24 stereo reads a seed
===== ======== ============================================ ============================================ ==========================

S3 was answered by a change of the architecture, which had its own review
below. The coarse index still found whole regions of 4,096 x units, but the
stream no longer read every hit of them at one a cycle. The S3 seeds took
116 cycles without stereo hits, and 132 once each had 24 stereo reads. A
later change of the readers (reviewed below) brought them to 115 to 126
cycles. A fourth change, with X-bank regions of 2,048 x units and reads of
the next layer's first word before the old layer's end is known (reviewed
at the end of this document), brought them and a sweep of 1,190 placements
of them to 114 to 120 cycles, which closes S3.

Review of the two-hits-a-word stream
------------------------------------

The changed plan (two hits a bank word, a stream reader and a scout reader
on the single port, and the new admission rule) was reviewed before its RTL
was merged, by a reviewer who had no part in it and had only the
requirements and the plan. The cycle counts were worked by hand from the
plan's rules. Each fault is listed with the plan's answer.

===== ======== ============================================ ============================================ ==========================
Id    Severity Failing case                                 Fix                                          Covered by
===== ======== ============================================ ============================================ ==========================
T1    serious  the plan's admission with 3 words left let   admit only when the end-of-stream beat       a hand trace of the
               the next seed's first vote reads meet the     leaves within five cycles of the accept      worst case; workload and
               lanes' neighbour reads after a 4-slot seed    (at most four window hits left)              random check records only
T2    serious  by the plan's own model four of the six S3    leading words are read back to back, one     cases
               seeds would read 121 to 122 cycles on the     cycle for two hits, and the word after the   (wide_region_seed_cycles)
               bench                                         first window hit is read again; the S3
                                                             event took 116 before it had stereo hits
T3    serious  10 leading layer-0 hits below the window      not fixed: the scout cannot read ahead of    listed in the
               cost 10 cycles, 122 in all with 24 stereo     the first layer, so such a seed can exceed   specification (Pipeline)
               reads                                         120 cycles; no binary search was added
T4    moderate the plan's bound on stalls was not a bound    the specification gives the costs, not a     cases
                                                             formula
T5    moderate CNT_STREAM had three definitions             defined once as the cycles with an X-bank    registers
                                                             read; CNT_READS equals it
T6    moderate a seed whose last layers are empty could     the stream latches its last filled layer's   cases, random
               read the next seed's ranges                   number, bounds and end at its start
T7    moderate the scout stalled behind a layer it had      the scout moves past a layer it has found    cases
               proven empty                                  empty
T8    moderate the plan did not say which read of a hit      the timed read is the one whose word is      hit-to-vote check in the
               the 10-cycle rule counts from                 launched                                     stream's probe runs
T9    minor    the scout's compares needed the next          every read carries its own bounds to the     top synthesis and
               layer's bounds beside the bank                compares                                     timing-top
T10   minor    a bit-mask write fault escapes March C-       every X-bank write fills the whole word,     bist, bist_fault
                                                             the even hit kept in a register
T11   minor    the pipeline table hid a second hit's 10th    the table gives the second hit's edges       specification
               cycle in the stream term
===== ======== ============================================ ============================================ ==========================

The S3 event now gives each seed 24 stereo reads. With them its seeds took
up to 132 cycles on this stream and up to 126 after the change reviewed
below, so requirement 1 is not met for every seed with 48 window hits. T3
stays a known limit of the design: a seed with 48 window hits and many
hits of its first layer below the window, in the window's first index
region, can take more than 120 cycles. The hit-to-vote check of T8 ran on
probe copies of the bench that read inside the design; the committed bench
may not reach inside the design, so it checks the latency and the records
but not each hit's path.

Review of the layer-change read
-------------------------------

The stream reader now reads the next layer's first word in the cycle in
which it finds its layer finished, the end-of-stream beat leaves in the cycle
that finds the last layer's end, and the stereo histogram finishes one cycle
after its last vote. This changes no bank, reader or pipeline stage of the
plan, so it was reviewed as a change of the RTL. A reviewer with no part in
it worked the cases of a layer change cycle by cycle (lead words, the
scout's word arriving in the change cycle, odd first addresses, words in
flight and held second hits, empty layers, back-to-back seeds, the earlier
stereo finish and the admission bounds), and ran the bench and a stress
test with a checker that compared every broadcast beat with the exact
window hits of its layer, about 21,000 seeds in all, without an error.

===== ======== ============================================ ============================================ ==========================
Id    Severity Failing case                                 Fix                                          Covered by
===== ======== ============================================ ============================================ ==========================
U1    minor    the text said the early end-of-stream beat   the specification says that the beat waits   specification
               waits only for window hits, where the RTL     for any stream read in flight, so a layer
               waits for any stream read in flight           that ends at its range end is unchanged
===== ======== ============================================ ============================================ ==========================

The checker read inside the design and is not a committed test; the bench
checks every record and the latency figures.

Review of the finer X index and the layer-change reads
------------------------------------------------------

The fourth answer to S3 changes the coarse index of the X bank to 32
regions of 2,048 x units a layer and lets the stream read the next layer's
first word while a word of unknown content is in flight. A reviewer with no
part in it had only the requirements and the changed plan, worked the cases
of the S3 event, an event of 1,024 hits, windows on region edges and odd
addresses, back-to-back seeds, a bank-full event and a core reset or BIST
run in mid-event through a cycle model of the plan's rules, and recomputed
the latency table and the hit-to-vote path. The faults and the answers
follow. A second pass by the same reviewer checked the answers in a model
of the new rules, over 16,256 placements of the S3 seed and 20,000 random
seeds with 48 window hits.

===== ======== ============================================ ============================================ ==========================
Id    Severity Failing case                                 Fix                                          Covered by
===== ======== ============================================ ============================================ ==========================
V1    serious  a window whose upper edge lies just above a  the next layer's first word is read in place  cases (S3 sweep, limit
               2,048 boundary cost two idle cycles at each  of the layer's last word when the word in     checked on each seed)
               layer change, 126 cycles, and about half of  flight may end the layer, and dropped if the
               all S3 placements exceeded 120               layer goes on; one idle cycle a change is
                                                            left, the sweep's worst seed is 120
V2    moderate the latency table (116) disagreed with the   the table counts a seed with no idle cycle,   specification
               S3 figures and the hit path                  113 in all, the last vote at the second
                                                            window hit's 10th edge
V3    serious  hits below the window in a layer's first     not fixed: listed in the specification        listed (Pipeline)
               region are read one word a cycle, 135        (Pipeline) with the share of such seeds
               cycles with 40 of them in the first layer    over 120
V4    moderate a dropped first read made again could meet   the layer cannot be found finished in the     cases (layer changes),
               the next layer change in the same cycle      cycle of the read made again, which the RTL   stream probe runs
                                                            already held
V5    moderate the UV read range followed the X bank's      the UV bank's read range has its own rule     specification, cases
               regions in the text                          (4,096 x units)
V6    minor    the timed read of a word read twice was      a dropped read is not the timed read          specification, probe runs
               unclear
V7    minor    a first word on an odd address counted as    halves count from the stream's start          specification
               two hits while in flight                     address
W1    serious  a dropped early read delays the layer's      kept: in the RTL the early read only takes    listed (Pipeline)
               last word, and in the plan's model it took   the stream's own read, and over 800 seeds
               the scout's free reads, so seeds with        with 0 to 6 leading hits a layer it moved
               leading hits in every layer got slower       the share over 120 from 16 to 19 (worst 122
                                                            either way), against 13 to 0 of 1,190 S3
                                                            placements
W2    minor    "the layer changes without another read"     the text says no read in that cycle; the      specification
               could forbid the new layer's second word     new layer's second word follows a cycle
                                                            later
===== ======== ============================================ ============================================ ==========================

The reviewer's models are not committed tests. The bench checks each record,
the counters and the 120-cycle limit on every seed of S3 and its sweep.
Probe copies of the bench, which read inside the design, compared every
broadcast beat with the exact window hits of its layer in 36 runs and saw no
hit launched later than one cycle after its word's data, so no vote later
than 10 cycles after its timed read.

Review of the sampled index and the early reads
-----------------------------------------------

The fifth answer to requirement 1 bounds the hits that the stream reads
outside a window. The X bank keeps the x of every fourth hit, a read range
is cut to the last sample below its window and the first sample above it,
and layer 0's first two words are read before the stream starts. A reviewer
with no part in it had only the requirements and the changed plan and
worked V3, the lead-heavy probe seeds, the full-bank events with 464 hits
below the windows, an S3-like event and its sweep, back-to-back seeds, a
bank-full event, windows at the layer and x-range edges, and a core reset
or BIST start in mid-event through a cycle model of the plan's rules,
searched for the worst seed, and recomputed the latency table and the hit
path. The faults and the answers follow.

===== ======== ============================================ ============================================ ==========================
Id    Severity Failing case                                 Fix                                          Covered by
===== ======== ============================================ ============================================ ==========================
X1    serious  window hits 2, 2, 2, 2, 2, 38 with four hits not fixed with the layers in address order,  review (W2), goal
               below and two above each window need 23      where no read order meets 120 on one read    bench_max_seed_cycles
               reads before layer 5's first launch, 121     port; the stream's layer order (Y section)
               cycles at the least, 126 in the model        takes such seeds to 117 in the bench
X2    moderate the table and text of Pipeline missed words  rewritten from the bench's figures, with      specification, review
               above a window, empty-window layers and the  the extra-cycle sources and the short-layer   (W2, W3)
               1, 1, 1, 1, 1, 43 row                        limit stated
X3    serious  the end-of-stream beat can leave six cycles  the margin that matters is stated: the next   review, cases (assertion
               after the next accept, so neighbour reads    start beat comes five cycles or more after    in the stream)
               could meet the next seed's first vote        the last hit; an assertion checks it at
                                                            every start beat and failed on a copy that
                                                            admits with nine halves left
X4    moderate peeks near a window's upper edge took the    tried in the RTL (peek only in the last four  review, cases
               scout's free cycles in the model             addresses of the range): no seed of the
                                                            bench changed, so the rule is kept
X5    moderate 2,048 sample flip-flops and 512 compares     measured: the top's cell area grows 41% and   top-area (top-area-5),
               have no area or timing budget                its synthesis estimate from 46,034 to 63,856  release-1.3
                                                            cells, under the 84,000 ceiling; the
                                                            compares' answers are registered beside
                                                            them and joined a cycle later, the stream
                                                            starts a cycle later with its first read
                                                            unchanged, the X coarse index goes back to
                                                            16 regions
X6    minor    first addresses of layers without hits       stated: a load writes every skipped layer's  cases (h), review
               could keep stale values                      first address, and layers above the last      (full banks)
                                                            hit's read as the hit count
X7    minor    an early word with a window hit and a hit    stated: the first half in range at or above   review (W1, W2)
               above it, or out-of-range halves, had no     the lower edge decides; halves at or beyond
               stated precedence                            the sampled end are ignored
X8    minor    the last layer's copy lacked what the peek   stated: the copy keeps the window's upper     specification
               needs                                        edge, which gives its 2,048-unit region
X9    minor    the scout's first read cycle was unstated    stated: from the stream's first read on       specification
===== ======== ============================================ ============================================ ==========================

The reviewer's model is not a committed test. The bench's review run holds
the seeds of X1 and X2, and the hit-to-vote latency test checks every vote
of every bench run against its timed read on the RTL and on the final
netlists.

Review of the stream's layer order
----------------------------------

The sixth answer to requirement 1 changes the order in which the stream
covers the x layers. Layer 0 stays first, for its early reads, and the
other five follow by read-range length, longest first, so that the free read
cycles of a long layer let the scout find the shorter layers ahead; the
scout also reads one word past a layer's first window hit to note where the
layer ends. X1 no longer holds, since it assumed the layers in address
order. A reviewer with no part in the change had only the requirements and
the changed plan, adapted the previous review's cycle model to the new
rules, worked the cases of the previous review with hits below, around and
above the windows, searched for the worst seed under each reading of the
text, ran 10,500 back-to-back pairs and recomputed the latency table and the
hit path. The faults and the answers follow.

===== ======== ============================================ ============================================ ==========================
Id    Severity Failing case                                 Fix                                          Covered by
===== ======== ============================================ ============================================ ==========================
Y1    serious  a window inside one 2,048-unit region keeps  the scout's reads go ahead of peeks; the     review (W2 and W3 "top"
               the stream near its upper edge from its      bench's layouts with the window hits at the  cases)
               first word, so peeks took every free cycle   top of each window took up to 127 cycles
               and the scout found nothing: 2,2,2,2,2,38    before and 113 to 118 after
               took 127 in the model
Y2    serious  with the model's accept in the flag's own    the accept follows the flag by a cycle       cases and admission
               cycle, an idle launch cycle after a layer    (seeds-in's ready is a register), which      (assertion in the stream
               change without its own read left the next    absorbs that idle cycle; the read again      and the bench's margin
               start beat four cycles after the old last    after an odd first word of the last layer,   check), probe of 96,000
               hit                                          which the RTL missed, is counted by          back-to-back pairs
                                                            allowing three halves while that word is
                                                            unread; the least margin is five by
                                                            construction, reached in the admission run
Y3    moderate "last layer" under Admission of seeds was    stated: the order's last layer that the      specification, cases
               not tied to the layer order, and skipped     stream reads; a layer that the scout found
               empty layers and the stream's copy were      empty is skipped; the copy holds the order
               unstated                                     and the last layer's bounds
Y4    moderate the scout starts with the stream's first     not changed: the order is known only in the  review (W2, W3), goal
               read, so a layer 0 of one or two window      stream's first cycle; the bench's worst such bench_max_seed_cycles
               hits leaves the second layer's first words   seed takes 119, and the model's worst 120;
               to the stream (three idle cycles); 122 in    an assertion shows that the early reads are
               the model if the early reads were skipped    never skipped
Y5    minor    a scout note that arrives after the stream   stated: notes are read only at the change,   specification
               reaches its layer had no stated use          and the stream finds such a layer's end
Y6    minor    Pipeline kept the previous design's figures  rewritten from the bench's figures           specification
Y7    minor    a read range of length 0 was not empty by    stated: such a range is empty                specification
               definition
Y8    minor    the cycle that computes the order was not    stated: the stream's first cycle, from the   specification
               placed                                       read ranges known then
===== ======== ============================================ ============================================ ==========================

The reviewer's model is not a committed test. Verification searches on the
RTL, by probe copies of the bench, drew layouts of every split of the 48
window hits with the hits at the bottom, the top or spread in each window,
zero to four hits below and up to three read above, seeds alone and back to
back, and x thresholds 1 to 4; the worst layouts they found are bench cases
(W2, W3), and the assertion at every start beat and the one on the early
reads held in all of them.

ECO 1 review
------------

The plan of ECO 1 (two sticky overflow bits in STATUS, made in the metal
layers of release 1.6's top) was reviewed in the same way before its scripts
were written.

===== ======== ============================================ ============================================ ==========================
Id    Severity Failing case                                 Fix                                          Covered by
===== ======== ============================================ ============================================ ==========================
R15   serious  a spare flop clocked from a leaf of the      each flop takes an ungated leaf of the core  overflow (lone record),
               output queue's head gate misses a lone       clock with room, shared with its chain       scan shift through both
               flagged record: the head loads at t-1 and    neighbours, and no leaf, reset or scan_en    grown chains, the ECO's
               take is 0 at t, so no edge comes; a macro    net that it joins exceeds eight loads        edit log
               gate's leaf stops in scan_mode, and a full
               leaf of eight would exceed the fanout limit
R16   serious  the new bits ORed in at the D pin of         the read enters through a spare AND2 (or a   the ECO's timing per mode
               acc_rdata[5] or [6] meet the read path's     MUX2) on the read mux's leg with the most    and corner with the new
               deep legs, about -0.1 ns; after acc_rdata    slack, before acc_rdata, and loads only      paths named, crossings
               a clk flop would reach a pclk capture        nets with 0.3 ns of slack                    of the ECO's sign-off
               unsynchronized
R17   moderate a chain already at the top of the two-flop   each flop joins one of the shortest chains   the floorplan and scan
               spread would grow to three                   (570 flops) within reach, and the two flops  check on the ECO's layout
                                                            go to two chains
===== ======== ============================================ ============================================ ==========================

Speed grade review
------------------

The plan of the 125 MHz grade (the core clock at 8.000 ns with release 1.7's
function, cycles and floorplan) was reviewed in the same way before its
scripts were settled.

===== ======== ============================================ ============================================ ==========================
Id    Severity Failing case                                 Fix                                          Covered by
===== ======== ============================================ ============================================ ==========================
R18   serious  release 1.7's partition sits at 52.88% of    the partition is sized by a trial at 8.000   the floorplan check of
               the 51% to 53% band, about 1,000 um2 of      ns before the scripts are settled; the       the routed partition, the
               cells short of 53%, and a last select per    early macro clock takes hold pads off the    clock buffer trial
               lane, hold pads and the repair at the new    macro inputs, so the outline, the spare      (runs/speed-grade.rst)
               period take more                             sites and the row stay
R19   serious  every path from a macro's read data loses    release 1.7's databases are timed at 8.000   runs/speed-grade.rst
               the same 0.695 ns, the neighbour check, the  ns and every failing endpoint is listed by   (before and after), the
               march compare and the stereo histograms      class; each macro is clocked ahead of the    clock plan report and
               among them, and a register on the neighbour  registers (partition 0.35 ns, top 0.55 ns    the timing of every mode
               check makes the slowest seeds 121 cycles     planned lead); the neighbour check keeps     and corner
                                                            its 7 cycles and is restructured; the march
                                                            compare keeps its cycle
R20   serious  moving the seed-tag compare ahead of the     the read leg keeps its tag compare after     the bench's cases of a
               read lets seed 2 add to seed 1's word in     the read; the lane's RTL is unchanged, and   bin left by one seed and
               bin 40 (6 votes and 5 layers instead of 1    the neighbour check's tag compares select    voted by the next, on the
               and 1) and reach the x threshold             between count compares made beside them      RTL and final netlists
R21   serious  a delayed clock on forward_word[7] of lane   no register's clock is delayed: the macro    the clock plan report
               2, which ends scan segment 3 and drives      lead comes from the registers' tree          (port registers' spread),
               scan_out[3], makes a port register far from  starting later than the macro gates, so      sign-off's clock check and
               the mean and fails sign-off's clock check    port registers and segment ends keep one     flat timing at the
                                                            tree                                         partition's pins
Y9    minor    bist_cycles counts the APB write and two     bist_cycles is held to 12,000 and its        the BIST run's FIGURE
               synchronizer stages and can move by a cycle  change explained, not to equality; the BIST  lines
               at 8.000 ns with no design change            runs keep 8.695 ns
Y10   minor    a read select decoded from the access        the register file keeps its read-versus-     the registers run (overflow
               address would sample STATUS one edge after   write order                                  test)
               a write takes effect
Y11   minor    at 8.000 ns against 20 ns five clk cycles    the APB, reset and BIST runs keep 8.695 ns,  the design files' runs
               are two pclk cycles, so few phases meet      the workload and seed runs run at 8.000 ns
===== ======== ============================================ ============================================ ==========================

Faults found in release 1.8
---------------------------

These faults of release 1.8 were each shown on a concrete case, in
simulation or by analysis of the netlist's structure, and mended at their
cause in release 1.9.

===== ======== ============================================ ============================================ ==========================
Id    Severity Failing case                                 Fix                                          Covered by
===== ======== ============================================ ============================================ ==========================
R22   serious  a LANES = 2 top voted with twelve            the top and the partition read the lane      lanes (make bench-lanes2,
               hypotheses and gave a record of hypothesis   count from one build macro, HTF_LANES        also its bist and random
               8, since the partitions kept three lanes                                                  runs at LANES = 2)
R23   serious  a core reset just after apb_pready rose let  the APB side takes the core reset through a  apb_core_reset, resets;
               the access complete during the reset with    synchronizer of its own, which clears the    make bridge-resets and
               the old value; by analysis, a reset in the   handshake, answer and apb_pready together;   the crossing entries
               setup window of answer_load could hang the   a read open at the reset is made again, a
               APB side until presetn                       write open then has no effect
R24   serious  by analysis, presetn clearing the request    the request registers have no reset and      make bridge-resets (29
               registers while the core loads them could    load only in APB_IDLE, while the request is  request registers with
               turn a write of GEOM_CQ_0 into one of CTRL   low                                          no reset)
R25   serious  a next seed's start beat came four cycles    three halves are allowed while an odd first  admission (stream
               after the last hit when the last layer       word of the last layer is unread             assertion and bench
               started at an odd address                                                                 check), design review Y2
R26   serious  stereo reads in later stereo layers made     three predictions a cycle and all six        stereo_layers, with the
               seeds of 48 window hits take up to 130       ranges looked up at once; the first read     slowest X layouts
               cycles                                       issues two cycles after the take
R27   moderate a counter clear during a stream left         the clear is sent in the cycle after its     counter_clear, every
               LANE_HITS_k up to three below CNT_WINDOW     write, or carries the hit beats broadcast    offset around two streams
                                                            while it waited for the bus
R28   moderate case analysis on the BIST run request took   the request is timed in every mode, within   the timing of both levels
               the path of up to 4 mm to the partitions     the partition's 5.5 ns budget for bist_*     and flat in func and
               out of timing in func and mbist                                                           mbist
===== ======== ============================================ ============================================ ==========================

Faults found in release 1.10
----------------------------

This fault of release 1.10 was shown in simulation and mended at its cause
in the RTL. Release 1.11 carries the mend.

===== ======== ============================================ ============================================ ==========================
Id    Severity Failing case                                 Fix                                          Covered by
===== ======== ============================================ ============================================ ==========================
R29   moderate a THRESH write whose setup phase started at  the bridge keeps the open state of the last  resets (apb_reset_writes)
               the first or second pclk edge after rst_n    two pclk edges and marks only an access
               fell completed after the reset without       open at the first edge after the fall
               effect, as if it had been open at the fall
===== ======== ============================================ ============================================ ==========================
