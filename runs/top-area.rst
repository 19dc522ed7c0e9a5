Top area (top-area-1, top-area-2)
=================================

The kit has no flip-flop with an enable pin, so every register bit with an
enable costs a flop and a multiplexer, and wide multiplexers on the coarse
indexes and the register read-back cost as much again. Synthesis keeps every
register of the source one for one, which the sign-off equivalence needs, and
with that setting it infers no clock gates, so the savings had to come from
the RTL.

=================================== =========== ===========
Module, each synthesized alone      top-area-1  top-area-2
=================================== =========== ===========
Seed path with multipliers          13,760      10,881
Coarse indexes and hit buffer       11,854      8,603
Stereo pass with two histograms     12,938      13,026
Registers and bridge                7,189       6,151
Stream                              2,846       1,808
BIST controller and top engines     2,440       1,321
Output queue                        1,096       211
Whole top, flat                     52,722      42,271
=================================== =========== ===========

Before top-area-1 the flat top had 61,598 cells, 22,775 of them in the seed
path with its twelve multipliers.

top-area-1 time-shared the seed path's multipliers (six instead of twelve)
and held the windows as clamped 16-bit bounds. top-area-2 went to four
multipliers, dropped the coarse index's redundant end pointers and stored
7-bit entries with three address keys per bank, let the stream read the seed
path's range registers instead of copying them, merged the output queue
into the stereo pass's seed queue, kept one BIST flag instead of a copy of
all results, and dropped DZB on the x layers, which now read 0.

The top's logic cells, buffers and ties aside, are 40,409 after top-area-2,
under sign-off's bar of 42,000 (1.5 times the 28,000 cells of the top's
limit), but still about three times the planned 14,000. The stereo pass
counts its base queue and the two vote histograms (4,500 cells) in its
figure. The remaining registers (6,122) hold the configuration (about 1,000
bits), the indexes (1,344) and the seed queue, which the architecture needs.
All eleven bench runs gave the same logs and figures before and after each
round.

top-area-3: clock gates on the geometry registers
-------------------------------------------------

The kit has no flop with an enable, so each configuration bit written with
an enable was a flop behind a multiplexer that synthesis built from
``a22oi``, ``inv`` and ``o21ai`` cells. The 66 geometry words (DZ, CQ, STEP,
SCALE and WIN of twelve layers, DZB of six) now load through one clock gate
each, written by the APB write of that word, with the test enable on
``scan_en``. THRESH (6 bits), the counters and CTRL/STATUS are not gated.
Both rows are top synthesis with the partitions as boxes and the same
partition views, at commit dee5bdd without and with the change (commit
743db39).

================================= ========== ==========
Figure                            Before     After
================================= ========== ==========
Cells, partitions and SRAMs in    42,460     39,987
Cells without buffers             40,466     38,339
Top's own cell area (um2)         632,493    612,854
``a22oi_1`` / ``inv_1`` /         7,758 /    7,183 /
``o21ai_1``                       6,552 /    5,901 /
                                  3,235      2,922
Flops                             6,122      6,122
Clock gates                       5          71
================================= ========== ==========

The register file alone went from 6,130 to 3,837 cells. The gated flops are
clocked about 0.33 ns after the top's register mean at the slow corner, which
the hold repair after the tree covers: the worst hold into a gated word was
+0.202 ns at the fast corner after routing.

Workload power of the change
----------------------------

Both netlists of the table above were simulated in the workload test, with
the partitions from their RTL, and a VCD of the same window (from the APB
write that sets CTRL.RUN to the first counter read after the workload, 6,516
clk cycles) was read into OpenSTA at the typical corner, without parasitics
or a clock tree. Both runs ended in BENCH PASS. The figures count the top's
own cells only, without the partitions and SRAMs.

================================= ================ ================ ==========
Top's own cells, typical corner   Before           After            Change
                                  (not rebuildable (not rebuildable
                                  by make)         by make)
================================= ================ ================ ==========
Total (mW)                        18.06            15.50            -2.56
Internal (mW)                     17.78            15.22            -2.56
Switching (mW)                    0.271            0.272            +0.001
Leakage (uW)                      7.41             7.16             -0.25
Flop clock pins (mW)              17.43            14.75            -2.67
Clock gates (mW)                  0.013            0.129            +0.116
================================= ================ ================ ==========

The saving is the clock power of the 1,008 geometry flops, whose gates stay
closed through the workload. This OpenSTA adds an input pin's default
internal power group at full weight on top of its conditional groups, which
more than doubles a flop's clock pin energy, so the table uses a copy of the
typical Liberty in which each default group covers only the states that the
conditional groups leave out. With the Liberty as shipped the totals read
40.37 and 34.11 mW (-6.26 mW, -15.5%). The clock port's own net is ideal in
both netlists; its load fell from about 16 to 14 pF, which a clock tree
would turn into a further saving of the order of 0.4 mW. The simulation had
no delays, so glitches are not counted. The analysis ran from scratch
scripts outside the repository on the netlists of 743db39^ and 743db39, so
make does not rebuild these figures. ``make power-workload`` runs the same
steps on the current top's synthesis netlist (the top-reset run record), and
its timer step gives the same 15.501 mW on the scratch inputs of the after
column. The sign-off power figure (95.9 mW in release-1.0, whole top with
partitions and SRAMs) comes from the sign-off command and is not corrected
for the default groups.

top-area-4: the finer X index
-----------------------------

The fourth answer to the second review's S3 case (runs/s3-index.rst) gives
the X bank's coarse index 32 regions a layer instead of 16, which doubles
its entries from 96 to 192 of 7 bits, and adds a few registers to the
stream. The UV bank's index is unchanged. The figures are the sign-off
runs of both releases (runs/release-1.1.rst, runs/release-1.2.rst).

================================= ============= =============
Figure                            release 1.1   release 1.2
================================= ============= =============
Synthesis cells (sign-off count)  42,242        46,026
Registers                         6,410         7,089
Top utilization after routing     71.0%         72.3%
================================= ============= =============

The 679 new registers are the 672 new index bits and seven flags of the
stream. Each index bit is written with an enable, so it costs a flop and a
multiplexer, and the range lookups choose among twice as many entries. The
top stays at about 55% of its cell ceiling of 84,000. The index banks are
written once an event, so clock gates on their entries, as on the geometry
registers in top-area-3, would save most of the multiplexers; that was not
measured or built.

top-area-5: the sampled X index
-------------------------------

The fifth answer to requirement 1 (the design review's X1 to X9) adds the
sampled index of the X bank: 2,048 sample flops behind 128 clock gates, two
lookup ports that compare a pair of windows with all 128 samples for both
edges (512 comparisons of 16 bits), their registered answers and the seed
path's join registers. The X coarse index goes back from 32 to 16 regions a
layer, which takes out 672 of its flops. The figures are those of the
layout runs of commit 9035a47 (the synthesis estimate's cell count and the
placed design without fill) against release 1.2.

================================= ============= =============
Figure                            release 1.2   9035a47
================================= ============= =============
Synthesis cells (estimate)        46,034        63,856
Registers                         7,089         9,035
Placed cells, no fill             57,254        80,840
Standard-cell area (um2)          909,930       1,280,531
Strip rows' area in cells         42.3%         54.1%
Band rows' area in cells          0%            31.5%
Top utilization after routing     72.3%         78%
================================= ============= =============

The strip is the core below the partition row, 2,150,935 um2 of rows, and
the bands are the rows beside the outer partitions, 370,428 um2, which the
placer now uses as well. The top's own area grew by 41%, most of it the
samples (about 141,000 um2 of flops) and the compares. The top stays under
its cell ceiling of 84,000 at synthesis. The first layouts missed setup by
up to 0.49 ns on the lookup paths, whose compares and priority chains spread
over the east end of the strip; registering the answers beside the compares,
joining them a cycle later, and picking the answers by an OR of one-hot
edges took those paths out of the worst list.
