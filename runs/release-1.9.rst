Release 1.9 (release-1.9)
=========================

Release 1.9 is release 1.8 with the faults of design review R22 to R28
mended (runs/repairs-1.9.rst), at release 1.8's clock of 8.000 ns, outlines,
pins and pin order, with both levels placed and routed anew. Both levels
pass their whole sign-off, and the partition passes under the release bars;
three of the project's own checks missed their targets on this layout, and
a fourth failed on a fault of its own script (below).

The run
-------

Release 1.9 is commit 5e311cd. It was built in a clean clone with an empty
build folder by one run, 107 min 23 s (started 00:11:52, ended 01:59:15 on
2026-12-28)::

    git clone <repository> naivasha-htf && cd naivasha-htf
    make signoff SIGNOFF_FLAGS=--record THREADS=8

The run went through in one piece, but not alone on the machine: the
development sign-off of the top (the same layout, checked equal by hash)
was still in its DRC for the first 50 minutes, and the partition's run
under the release bars ran beside the last own checks. The peak memory
below is the machine's, so it counts those runs too. Each step's time and
peak memory in use (from the run's ``build/checks/signoff_steps.tsv``):

================================================ ======= ======== ===========
Step                                             Result  Time (s) Peak (MB)  
================================================ ======= ======== ===========
partition to GDS and views                       passed  41       17,255
top to GDS                                       passed  474      22,091
partition sign-off                               passed  1036     25,739
top sign-off                                     passed  3421     24,330
partition scan shift                             passed  1        3,040
top scan shift                                   passed  3        3,071
unknown values after reset                       passed  1        3,350
hit-to-vote latency                              passed  246      3,644
partition timing on the extracted layout         passed  42       936
top timing on the extracted layout               passed  349      1,688
top scan enable tree in shift                    passed  90       1,666
top synthesis netlist proved against the RTL     passed  17       2,871
flat timing                                      passed  41       1,431
partition floorplan and scan check               passed  0        810
partition utilization as routed                  FAILED  0        814
top floorplan and scan check                     passed  0        823
top floorplan and scan check as routed           passed  2        829
partition spare sites                            FAILED  2        865
top spare sites                                  FAILED  8        1,041
top TopMetal2 spacing                            passed  6        1,200
partition equal to release 1.9                   passed  3        898
top equal to release 1.9                         passed  14       972
spare marks on both levels' final databases      passed  2        822
clock plan of both levels                        passed  118      1,821
failing endpoints by class                       passed  399      1,740
lane clamp mutant proof                          FAILED  0        722
bench runs at LANES = 2                          passed  4        723
APB bridge reset structure                       passed  54       1,658
BIST run request timed at both levels            passed  69       4,488
================================================ ======= ======== ===========

The verdict lines of the run, then of each configuration under the release
bars, run after it in the same clean clone with an output folder of its
own::

    signoff run signoff/htf_part.toml --release --out build/signoff/release_part
    signoff run signoff/naivasha_htf.toml --release --out build/signoff/release_top

.. code-block:: text

    SIGNOFF PASS htf_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS naivasha_htf: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff: FAIL in: partition utilization as routed, partition spare sites,
             top spare sites, lane clamp mutant proof
    SIGNOFF PASS htf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS naivasha_htf: 31 passed; not applicable: frozen, rebuilt, faults

The record check is not applicable in the run itself, which wrote the
figures (``--record``) into runs/signoff.csv; under the release bars it
compared them. The partition's run under the release bars took 14 min 13 s
(beside the release run's last own checks) and the top's 32 min 17 s,
alone.

Misses of the run
-----------------

Partition utilization as routed: 53.20% against the band of 51% to 53%
(``MISS utilization with cells x 1.00 53.20%``). The partition's cells grew
from 272,873 to 276,400 um2, most of it in the clock tree: 710 clock
buffers where release 1.8's tree had 603, with its clock power 5.94 mW
against 4.51 mW. The tree grew when the BIST run request lost its case
analysis. Two trials on the same RTL and placement scripts, in build folders
of their own, showed it: with release 1.8's partition constraints the tree
had 499 buffers, and with the case analysis held only while the tree is
built, 562. The builder plans skew over every timed path ("The tree has skew
on purpose, planned within 100 ps"), and a third trial without planned skew
(``-max_skew 0``) built 368 buffers, at 52.60% utilization, with the route
stage's setup slack down from +0.356 to +0.149 ns. None of these is in the
release: the change was found after the release run had started, and it
needs both levels laid out again.

Partition spare sites: the buffer ``_23585_`` that drives an output pin at
the north-east corner (715.2, 884.5 um) lies 352.0 um from the nearest
complete site, against a reach of 350 um. The partition has 11 sites (1.65%
of its cells) where release 1.8 had 9; the grid does not reach that corner.
The trial without planned skew kept the same placement and the same miss.

Top spare sites: site 39 at (1970.5, 607.3 um) is incomplete, one of its
cells 121.8 um from the site's centre against 50 um. Its spare flop
spare_39_flop_0 and multiplexer spare_39_mux_1 stand at (1903.7 to 1908.5,
548.1 um), about 60 um west and 50 um south of the other 27 cells, where the
site was filled among the strip's cells, which the new stereo logic made
denser there. The other 50 sites are complete, 1.62% of the cells, every
cell within 313.3 um of one.

Lane clamp mutant proof: the step stopped at once ("no lane count found in
rtl/htf_part.sv"), since it read a numeric default of htf_part's LANES,
which now defaults to the HTF_LANES macro, and the clamp compare had moved
a line. Commit d8e015f reads both from the sources; run again on the
release's sources it passes (LANE=0 1 2, 40 s). This release's mutant draw
did not fall on the clamp.

Targets
-------

By sign-off's figures and the project's own scripts in the release run;
release 1.8's from its record (runs/release-1.8.rst).

==================================== ===================== ===================== ====================
Figure                               Release 1.8           Release 1.9           Target
==================================== ===================== ===================== ====================
Setup / hold, partition, every mode  +0.367 / +0.138 ns    +0.410 / +0.142 ns    no negative slack
and corner
Setup / hold, top                    +0.113 / +0.090 ns    +0.136 / +0.093 ns    no negative slack
Setup / hold, flat, all three modes  +0.113 / +0.051 ns    +0.136 / +0.071 ns    no negative slack
seed_cycles, max_seed_cycles,        113, 120, 118         113, 120, 118         at most 120
wide_region_seed_cycles
vote_rate_pct, seed_interval_cycles, 100, 54, 46           100, 54, 46           equal
workload_hit_rate_pct
bist_cycles                          5,254                 5,254                 at most 12,000
Hit to vote write                    at most 10, all 12    at most 10, all 12    at most 10 cycles
                                     runs, RTL and         runs, RTL and
                                     netlists              netlists
Partition utilization, die area      52.78%, 860,298 um2   53.20%, 860,298 um2   51% to 53%, at most
                                                           (missed)              870,000 um2
Cells at synthesis, partition / top  13,797 / 60,190       13,831 / 63,407       at most 32,000 /
                                                                                 84,000
power_mw (workload), top with its    97.37 mW              102.94 mW             at most 103 mW at
partitions                                                                       125 MHz
Top cell area                        1,306,604 um2         1,308,890 um2         1,230,000 um2
                                                                                 (release 1.5's,
                                                                                 missed)
IR drop, partition / top             0.041% / 0.190%       0.046% / 0.205%       at most 1.5% each
Spare sites, partition               9, 1.37%, 328.4 um    11, 1.65%, 352.0 um   1% to 2%, within
                                                           (missed)              350 um
Spare sites, top                     48, 1.52%, 303.9 um   51, 1.62%, 313.3 um,  1% to 2%, within
                                                           site 39 incomplete    350 um, complete
                                                           (missed)
Scan chains, top                     16, 1,091 or 1,092    16, 1,092 to 1,094    within two flops
Mutants, all / control               part 26/30, 20/20;    part 27/30, 20/20;    at least 85% / 70%
                                     top 28/30, 20/20      top 28/30, 20/20
Coverage, lines / branches           99.4% / 98.8% (top)   99.4% / 98.7% (top),  at least 90% each
                                                           98.8% / 98.7% (part)
Rebuild                              two clean builds      two clean builds      two clean builds
                                     equal                 equal                 equal
==================================== ===================== ===================== ====================

The top's own cells draw 31.10 mW (release 1.8: 31.21 mW) and each
partition 17.96 mW (16.54 mW), all of the partition's rise in its clock
tree. The top grew by 3,217 cells at synthesis (63,407 against 60,190),
mostly the stereo pass's predictions and lookups, and its cell area by
2,286 um2.

Paths
-----

The worst setup and hold path of each level, in every mode and corner,
from the project's timing reports of the release run
(scripts/worst_paths.py); flat timing from ``make flat-timing``:

========= ===== ====== ===== ======= ==========================================================================
Level     Mode  Corner Check Slack   Worst path
========= ===== ====== ===== ======= ==========================================================================
partition func  slow   setup +0.410  g_lane[0].u_lane.u_hist.u_ram.u_macro to g_lane[0].u_lane.u_hist.forward_word[8]
partition func  slow   hold  +0.422  g_lane[0].u_lane.hyp_step[1][13] to g_lane[0].u_lane.hyp_step[0][13]
partition func  fast   setup +1.831  u_march.fail[1] to bist_fail[1]
partition func  fast   hold  +0.142  g_lane[1].u_lane.hyp_step[4][19] to g_lane[0].u_lane.vote_bin[6]
partition mbist all    both  as func
partition shift slow   setup +14.386 scan_en to g_lane[2].u_lane.u_hist.above_exists
partition shift fast   setup +17.606 scan_en to g_lane[2].u_lane.u_hist.above_exists
top       func  slow   setup +0.136  u_hit_buffer.u_x_samples.g_lookup[1].low[2] to lookup_first[16]
top       func  slow   hold  +0.349  u_hit_buffer.u_x_samples.layer_start[6][5] to layer_start[2][1]
top       func  fast   setup +2.885  u_part3 to scan_out[14]
top       func  fast   hold  +0.098  u_seed_path.high_offset[2][15] to high_next[2][15]
top       mbist all    both  as func
top       shift slow   setup +10.622 rst_n to u_part2
top       shift fast   hold  +0.093  u_regs.acc_rdata[11] to u_apb_bridge.apb_prdata[11]
flat      func  slow   setup +0.136  hold +0.349
flat      func  fast   setup +2.746  hold +0.099
flat      shift slow   setup +7.991  hold +0.349
flat      shift fast   setup +15.397 hold +0.071
========= ===== ====== ===== ======= ==========================================================================

The top's worst setup path is now the sampled index's lookup, no longer the
core reset's release into the partitions. The BIST run request's paths are
in runs/repairs-1.9.rst.

Macro clocks and port registers
-------------------------------

The clock plan of the release run gives the partition's macros 0.349 to
0.409 ns ahead of the registers' mean at the slow corner and its 150 port
registers within -0.060 to +0.054 ns of it; the top's SRAMs are 0.549 to
0.635 ns ahead. The top's ECO stage put a delay cell before the clock pins
of four port registers that the tree left about 0.5 ns ahead of the
registers' mean (u_sequencer.status_mismatch, stereo_need, stereo_clean and
u_seed_path.g_multiply[1].u_slope.high[14]); without them sign-off's clock
check failed by 13 ps at the slow corner in func and mbist on the first
layout of this release.

Exact rebuild
-------------

A clean clone of commit 7418da2 built both levels to GDS, and its top ECO
stage and GDS were made again after commit 9245d8b, which changed only that
stage; ``make release-hashes`` wrote runs/release-1.9-partition.sha256 and
runs/release-1.9-top.sha256 (commit fd18c58). The release run's clean build
gave the same hashes ("partition: all 11 files equal release 1.9's", "top:
all 7 files equal release 1.9's"), and the development build's top DEF and
GDS equal them too.

Hand-off and pictures
---------------------

``make handoff`` in the release clone, on its clean checkout of commit
5e311cd and its build, wrote 24 views in 40 s ("manifest: 24 views at
5e311cd41268783359e9383c3983b662bc1c2b8f"), and both levels still equalled
the release 1.9 hashes afterwards. ``make pictures`` drew doc/layout.png and
doc/partition.png from the same build.

``make ci`` passed in a clean clone with an empty HOME on the records
commit 21464d4 (11 steps, 19 min 21 s), with the two-lane bench runs as a
step of their own.

Not run or open
---------------

* The three misses above, the top's cell area of release 1.5
  (signoff/pending), and the clamp proof run again outside the release run.
* The two-lane top is simulated only (``make bench-lanes2``).
* The figures of the development runs that found the port-register clock
  skew, the clock tree's growth and the trials are from build folders of
  their own, not from committed runs of ``make signoff``.
