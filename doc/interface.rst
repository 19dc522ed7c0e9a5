Naivasha-HTF interface
======================

The core has three valid/ready buses on its south edge, which the link block
abuts, an APB slave on its own clock and the test ports on its west edge.
Every output is driven from a register.

Top-level ports
---------------

==================== ===== ====== =====================================
Port                 Dir   Clock  Use
==================== ===== ====== =====================================
clk                  in           core clock, 115 MHz
rst_n                in           core reset, active low, asynchronous
pclk                 in           APB clock, 50 MHz
presetn              in           APB reset, active low, asynchronous
apb_psel             in    pclk   APB3 select
apb_penable          in    pclk   APB3 enable
apb_pwrite           in    pclk   APB3 write
apb_paddr[11:0]      in    pclk   byte address, word aligned
apb_pwdata[31:0]     in    pclk   write data
apb_prdata[31:0]     out   pclk   read data
apb_pready           out   pclk   access complete
apb_pslverr          out   pclk   access refused
bist_done            out   pclk   BIST run complete
bist_fail            out   pclk   some macro failed in the last run
scan_mode            in           test mode, static
scan_en              in    clk    scan shift enable
scan_in[15:0]        in    clk    chain inputs
scan_out[15:0]       out   clk    chain outputs
cand_data[63:0]      out   clk    record
cand_valid           out   clk    record valid
cand_ready           in    clk    record taken
hit_data[31:0]       in    clk    hit or end-of-event word
hit_valid            in    clk
hit_ready            out   clk
seed_data[63:0]      in    clk    seed or end-of-event word
seed_valid           in    clk
seed_ready           out   clk
==================== ===== ====== =====================================

A word moves on a bus at a rising edge of ``clk`` with valid and ready both
high. A source must hold its word and valid until it moves. The core may
drop a ready without a transfer.

Hit word
--------

======== ==========================================================
Bits     Hit (bit 31 = 0)
======== ==========================================================
[15:0]   x, unsigned, in fibre pitch units
[19:16]  layer, 0 to 11
[30:20]  0
======== ==========================================================

======== ==========================================================
Bits     End of event (bit 31 = 1)
======== ==========================================================
[7:0]    event number
[30:8]   0
======== ==========================================================

Hits of an event come in ascending layer order and ascending x within a
layer. A hit that breaks the order, or has a layer above 11, is dropped and
sets STATUS.ORDER. The order is checked against the last hit that kept it,
whether stored or dropped for a full bank.

Seed word
---------

======== ==========================================================
Bits     Seed (bit 63 = 0)
======== ==========================================================
[15:0]   x_ref, unsigned
[31:16]  slope, signed
[47:32]  curv, signed
[55:48]  seed id, returned in the record
[62:56]  0
======== ==========================================================

======== ==========================================================
Bits     End of event (bit 63 = 1)
======== ==========================================================
[7:0]    event number
[62:8]   0
======== ==========================================================

Record word
-----------

Every seed gives exactly one record, in seed order.

======== ============ ==================================================
Bits     Field        Meaning
======== ============ ==================================================
[0]      track        x candidate and stereo peak both found
[1]      x_found      some lane reported a peak
[2]      uv_found     the stereo pass found a peak
[3]      x_overflow   a lane needed more than four candidate slots
[4]      uv_overflow  the stereo pass needed more than four slots
[5]      uv_trunc     the stereo stream stopped at 24 reads
[6]      bank_full    a hit of this event was dropped for a full bank
[7]      0
[15:8]   seed_id      from the seed word
[23:16]  event        event number of the loaded hits
[27:24]  hyp          hypothesis index of the x candidate
[35:28]  x_bin        slope bin of the x candidate
[38:36]  x_layers     layer count of the x candidate
[42:39]  x_votes      votes of the x candidate
[50:43]  uv_bin       stereo bin
[53:51]  uv_layers    stereo layer count
[57:54]  uv_votes     stereo votes
[63:58]  0
======== ============ ==================================================

Fields of a candidate that was not found are 0. x_overflow is set when any
lane of the seed overflowed, and uv_overflow when the stereo pass did, with
or without a peak.

Events, resets and resynchronization
------------------------------------

The link must send an end-of-event word on each bus before the first event,
carrying the number of the event before it. After a core reset, and after a
BIST run, each bus drops words up to and including its next end-of-event
word. When the two numbers differ, the bus whose number is behind (modulo
256, by less than 128) keeps dropping until its end-of-event number equals
the other's, while the other holds its ready low. The numbers are compared
at each end-of-event word, so when the dropping bus passes the other's
number, the other drops in turn until they are equal. Both buses then resume
at the next event. An event whose two end-of-event numbers differ in normal
operation sets STATUS.MISMATCH.

Admission, the output queue and the 24-read stereo limit are described in
the Naivasha-HTF specification. The output queue holds four records, the
one held at the port among them.

When requests meet
------------------

================================= =============================================
Case                              Outcome
================================= =============================================
votes to one bin in consecutive   each vote counts, as if made one at a time
cycles
neighbour read against a vote     never happens: neighbour reads start after
write                             the lane's last vote of the seed, and the
                                  next seed's votes after the last neighbour
                                  read
APB write of a configuration      refused with PSLVERR and no effect while
register while CTRL.RUN is 1      CTRL.RUN is 1
APB write of CTRL.RUN = 0         no hit or seed is accepted after the access
                                  completes; seeds in flight finish
configuration write while seeds   a seed in flight may use the new value;
are in flight (CTRL.RUN 0)        write configuration only when no seed is in
                                  flight, for example once CNT_RECORDS equals
                                  CNT_SEEDS counted from a clear with none in
                                  flight
BIST start during traffic         acceptance stops at once; BIST runs when
                                  every accepted seed has its record queued;
                                  the interrupted event is dropped on both
                                  buses, and no record comes for its seeds
                                  that were not accepted
BIST start while a run is pending ignored
or running
counter clear during a stream     the counters restart from 0 in that cycle
core reset during an APB access   the access waits with apb_pready low, and
                                  completes after the reset with the register
                                  values after reset: a read is made then, and
                                  a write open when the reset began has no
                                  effect, except in the cases in which the
                                  Naivasha-HTF specification's Resets section
                                  lets it count either way; an access that
                                  starts during the reset is made after it
APB reset during an access        the access is abandoned; a write that had
                                  reached the core has taken effect whole at
                                  its own address
core reset during a transfer on   the word is not taken; the bus drops words
hits-in or seeds-in               up to its next end-of-event word
core reset with a record in the   the record is lost, and cand_valid falls at
queue                             once
set and clear of a sticky STATUS  the bit is set: a record or event that sets
bit in one cycle                  it wins over the write of 1 that clears it
record delivered in the first     never happens: the queue is empty after the
cycle after a core reset          reset and cand_valid is low, so X_OVERFLOW
                                  and UV_OVERFLOW read 0 until a flagged
                                  record is delivered
STATUS write during a core reset  the access waits and completes after the
                                  reset, so the write of 1 meets bits that
                                  are already 0 and sets none
================================= =============================================

APB registers
-------------

The registers are in the ``clk`` domain. Outside a core reset, an access
takes at most 11 pclk cycles at 50 MHz and 115 MHz, from the first edge of
its setup phase to the edge that completes it. That is up to four cycles
while the handshake of the access before it closes, then the request and
acknowledge synchronizers with one cycle of uncertainty each, the register
file's answer and the four extra core cycles of a LANE_HITS read. An access
with no handshake closing before it takes at most 8. An address that is not
listed, a write to a read-only register and a refused write return PSLVERR
with no effect. Reads of a listed register return 0 in unused bits, and a
read of a write-only register returns 0.

=========== ============= ==== ========== =========================================================================================================
Address     Name          Type Reset      Fields
=========== ============= ==== ========== =========================================================================================================
0x000       ID            RO   0x48544631 constant
0x004       CTRL          RW   0          [0] RUN: accept hits and seeds; with RUN 0 no word moves on either bus, the drops of a resynchronization included
0x008       STATUS        RW1C 0          flags, in the table below; [6:5] since ECO 1
0x00C       THRESH        RWC  0x34       [2:0] x layer threshold, [6:4] uv layer threshold
0x010       BIST_CTRL     WO   0          [0] START, a request
0x014       BIST_STATUS   RO   0          [0] DONE, [1] FAIL, [2] PENDING, [3] RUNNING
0x018       BIST_CYCLES   RO   0          core cycles of the last run
0x020+4m    BIST_RESULT_m RO   0          [31] FAIL, [9] PORT (1 for port B), [8:0] first failing address
0x060       CNT_CTRL      WO   0          [0] CLEAR all counters
0x064       CNT_SEEDS     RO   0          seeds accepted
0x068       CNT_RECORDS   RO   0          records delivered
0x06C       CNT_STREAM    RO   0          sum over seeds of the cycles from the stream's first X-bank read to its last; the bank is read in each of them, so CNT_READS equals it
0x070       CNT_READS     RO   0          X-bank reads of streams, of both readers; equal to CNT_STREAM
0x074       CNT_WINDOW    RO   0          window hits broadcast to the lanes
0x080+4k    LANE_HITS_k   RO   0          hits taken by the lane of hypothesis k; equal to CNT_WINDOW
0x100+0x20L GEOM_DZ_L     RWC  0          [15:0] DZ of layer L, signed
0x104+0x20L GEOM_CQ_L     RWC  0          [15:0] CQ, signed
0x108+0x20L GEOM_STEP_L   RWC  0          [15:0] STEP, signed
0x10C+0x20L GEOM_SCALE_L  RWC  0x400      [11:0] SCALE, unsigned, 0x400 = 1.0
0x110+0x20L GEOM_WIN_L    RWC  0          [15:0] WIN, unsigned
0x114+0x20L GEOM_DZB_L    RWC  0          [15:0] DZB, signed; reads 0 on x layers, which ignore writes made with RUN 0 and refuse them with RUN 1 like every RWC register
=========== ============= ==== ========== =========================================================================================================

The counters are 32 bits wide and wrap. A BIST start clears DONE, FAIL and
every BIST_RESULT_m; BIST_CYCLES keeps the last run's count until the run
ends.

STATUS holds five sticky flags and two levels. A sticky flag is set in the
``clk`` cycle of its event and stays set until an APB write of 1 to it; a
write of 0 leaves it. When the event and the clearing write fall in one
cycle, the flag stays set. A core reset clears every flag, and an APB reset
alone leaves them.

====== ============ ========= ==============================================================
Bit    Name         Type      Set by, or meaning
====== ============ ========= ==============================================================
[0]    ORDER        sticky    a hit dropped for its order or layer
[1]    BANK_FULL    sticky    a hit dropped for a full bank
[2]    MISMATCH     sticky    an event whose two end-of-event numbers differ
[3]    RUNNING      read-only the buses are in step: 0 from a core reset or a BIST
                              start until both end-of-event words of the
                              resynchronization are taken, else 1, between events too
[4]    BIST_BUSY    read-only a BIST run is pending or running
[5]    X_OVERFLOW   sticky    a record with x_overflow (bit 3) delivered, that is with
                              ``cand_valid`` and ``cand_ready`` high; added by ECO 1
[6]    UV_OVERFLOW  sticky    a record with uv_overflow (bit 4) delivered; added by ECO 1
====== ============ ========= ==============================================================

A record held at the port with ``cand_ready`` low sets nothing until it is
taken. Release 1.6, without ECO 1, reads 0 in [6:5]; release 1.7 has them as
a metal-only change, and from release 1.8 they are in the sources.

RWC registers are configuration: writable only while CTRL.RUN is 0. ``m`` is
the macro number below, ``k`` runs from 0 to ``N - 1`` and ``L`` from 0 to 11.
The map holds 16 macros, which serves LANES up to 3. With LANES = 4 the map
must grow before such a build.

== ================================================= ====================================== =====
m  Instance                                          Kind                                   Ports
== ================================================= ====================================== =====
0  ``u_hit_buffer.u_x_bank.u_macro``                 single-port 512x32, hit buffer X bank  A
1  ``u_hit_buffer.u_uv_bank.u_macro``                single-port 512x32, hit buffer UV bank A
2  ``u_stereo.g_hist[0].u_hist.u_ram.u_macro``       two-port 256x16, stereo histogram 0    A, B
3  ``u_stereo.g_hist[1].u_hist.u_ram.u_macro``       two-port 256x16, stereo histogram 1    A, B
4  ``u_part0.g_lane[0].u_lane.u_hist.u_ram.u_macro`` two-port 256x16, lane of hypothesis 0  A, B
5  ``u_part0.g_lane[1].u_lane.u_hist.u_ram.u_macro`` two-port 256x16, lane of hypothesis 1  A, B
6  ``u_part0.g_lane[2].u_lane.u_hist.u_ram.u_macro`` two-port 256x16, lane of hypothesis 2  A, B
7  ``u_part1.g_lane[0].u_lane.u_hist.u_ram.u_macro`` two-port 256x16, lane of hypothesis 3  A, B
8  ``u_part1.g_lane[1].u_lane.u_hist.u_ram.u_macro`` two-port 256x16, lane of hypothesis 4  A, B
9  ``u_part1.g_lane[2].u_lane.u_hist.u_ram.u_macro`` two-port 256x16, lane of hypothesis 5  A, B
10 ``u_part2.g_lane[0].u_lane.u_hist.u_ram.u_macro`` two-port 256x16, lane of hypothesis 6  A, B
11 ``u_part2.g_lane[1].u_lane.u_hist.u_ram.u_macro`` two-port 256x16, lane of hypothesis 7  A, B
12 ``u_part2.g_lane[2].u_lane.u_hist.u_ram.u_macro`` two-port 256x16, lane of hypothesis 8  A, B
13 ``u_part3.g_lane[0].u_lane.u_hist.u_ram.u_macro`` two-port 256x16, lane of hypothesis 9  A, B
14 ``u_part3.g_lane[1].u_lane.u_hist.u_ram.u_macro`` two-port 256x16, lane of hypothesis 10 A, B
15 ``u_part3.g_lane[2].u_lane.u_hist.u_ram.u_macro`` two-port 256x16, lane of hypothesis 11 A, B
== ================================================= ====================================== =====

m = 4 + k for the lane of hypothesis k, so the map ends at m = 3 + N. The
instances shown are those of LANES = 3, and BIST_RESULT_m above 3 + N is not
listed.

A two-port macro is tested through port A and then port B. BIST_RESULT_m
gives the port in PORT and the first failing address, so a failing read
points to one macro, one port and one word. The instance names are those of
the flat netlist, with ``u_partP`` the partition ``P`` of the top.

BIST status pins
----------------

``bist_done`` and ``bist_fail`` are in the ``pclk`` domain. Both update from
one synchronized copy of the core's done flag, so they change in the same
pclk cycle. ``bist_fail`` is sticky from the first miscompare of a run until
the next start. Both fall when a run starts and after either reset. After an
APB reset alone they follow the core's done and fail flags again.
