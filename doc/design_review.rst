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
S3    serious  480 evenly spread hits and a window 1.6       window hits are defined by the x window;     cases
               regions wide read 60 to 90 hits for 48        still open, the seed takes 140 cycles        (wide_region_seed_cycles)
               window hits, so the seed takes over 120
               cycles
===== ======== ============================================ ============================================ ==========================

S3 stays open. The coarse index finds whole regions of 4,096 x units, so every
hit of a partly covered region is read, and reads cost a cycle each however
few of them are window hits. Reads now carry a window flag and only window
hits vote, so results no longer depend on the index. The latency still does.
A finer index does not close it at a reasonable size: 64 regions a layer
would cost about 3,800 flops and still leave up to 15 extra reads in the
issue's event. A fix needs the exact first and last window address of each
layer, for example by packing two hits into each bank word and finding the
layer's boundaries in the read cycles that the packing frees, and that
changes the architecture, so it waits for its own review.
