Release 1.10 (release-1.10)
===========================

Release 1.10 is release 1.9's RTL and constraints with both levels laid out
anew, at release 1.9's clock of 8.000 ns, outlines, rows, channels, pins,
pin order and macro places. The layout changes of commit dc5c2c2 mend the
three own targets that release 1.9's layout missed (runs/release-1.9.rst):
the partition's utilization band, the partition's spare reach and one
incomplete spare site of the top. Both levels pass their whole sign-off and
the release bars, and every own check of the release run passes.

The changes
-----------

* The partition's clock tree is built with ``-max_skew 0`` in place of a
  0.2 ns bound. The tree builder then puts no skew on purpose into the tree
  and the repairs keep it; with the bound it had spent that skew on every
  timed path, the BIST run request's included, in 710 buffers. The tree
  now has 339 buffers (the tree stage's "Created 339 clock buffers").
* The spare grid covers every 20 um bin of free row area as well as the
  bins of the cells: a bin of cells within 85% of the reach, as before, and
  a bin of empty rows within 95%. Release 1.9's partition miss was an
  output buffer added after placement at the north-east corner, where no
  cell had stood when the sites were chosen.
* Each site's cells are laid on three adjacent free row pieces about the
  site's place, on the rows' sites and in their orientation, clear of
  blockages, fixed cells and earlier sites, and are held there from
  insertion. Release 1.9's top site 39 had two cells legalized about 60 um
  away among the strip's denser cells. No site of this release fell back
  to legalization (no "left to detailed placement" line in either
  placement log).

The development layout of commit dc5c2c2 (run layout-1.10, in a build
folder staged from release 1.9's synthesis and floorplans) and a clean
build of the same commit (run hashes-1.10) gave the same 18 files by hash;
their sign-off runs failed only the record check, and at the top the
levels check that follows from it, since the figures had moved and were not
recorded.

The run
-------

Release 1.10 is commit f2aa39d, which adds the hashes of run hashes-1.10
and sets RELEASE to 1.10. It was built in a clean clone with an empty build
folder by one run, 124 min 12 s (started 04:59:01, ended 07:03:13 on
2026-12-28)::

    git clone <repository> naivasha-htf && cd naivasha-htf
    make signoff SIGNOFF_FLAGS=--record THREADS=8

The run went through in one piece. The partition's run under the release
bars ran beside the top's sign-off, and the top's run under the release
bars beside the last own checks; the peak memory below is the machine's,
so it counts those runs too. Each step's time and peak memory in use (from
the run's ``build/checks/signoff_steps.tsv``):

================================================ ======= ======== ===========
Step                                             Result  Time (s) Peak (MB)
================================================ ======= ======== ===========
partition to GDS and views                       passed  51       991
top to GDS                                       passed  643      6,021
partition sign-off                               passed  1056     12,145
top sign-off                                     passed  3881     29,283
partition scan shift                             passed  1        933
top scan shift                                   passed  3        866
unknown values after reset                       passed  1        935
hit-to-vote latency                              passed  192      1,323
partition timing on the extracted layout         passed  45       934
top timing on the extracted layout               passed  426      5,320
top scan enable tree in shift                    passed  156      16,331
top synthesis netlist proved against the RTL     passed  29       18,287
flat timing                                      passed  81       20,139
partition floorplan and scan check               passed  0        12,014
partition utilization as routed                  passed  0        12,035
top floorplan and scan check                     passed  1        12,046
top floorplan and scan check as routed           passed  3        12,229
partition spare sites                            passed  3        12,198
top spare sites                                  passed  14       12,837
top TopMetal2 spacing                            passed  9        13,317
partition equal to release 1.10                  passed  5        13,253
top equal to release 1.10                        passed  24       12,792
spare marks on both levels' final databases      passed  2        13,694
clock plan of both levels                        passed  162      20,408
failing endpoints by class                       passed  483      18,498
lane clamp mutant proof                          passed  57       17,961
bench runs at LANES = 2                          passed  4        15,381
APB bridge reset structure                       passed  48       18,142
BIST run request timed at both levels            passed  72       19,964
================================================ ======= ======== ===========

The verdict lines of the run, then of each configuration under the release
bars, run in the same clean clone with an output folder of its own::

    signoff run signoff/htf_part.toml --release --out build/signoff/release_part
    signoff run signoff/naivasha_htf.toml --release --out build/signoff/release_top

.. code-block:: text

    SIGNOFF PASS htf_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS naivasha_htf: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff: PASS at every level
    SIGNOFF PASS htf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS naivasha_htf: 31 passed; not applicable: frozen, rebuilt, faults

The record check is not applicable in the run itself, which wrote the
figures (``--record``) into runs/signoff.csv; under the release bars it
compared them. The partition's run under the release bars took 21 min 58 s,
beside the top's sign-off, and the top's 35 min 42 s, beside the last own
checks and then alone.

Targets
-------

By sign-off's figures and the project's own scripts in the release run;
release 1.9's from its record (runs/release-1.9.rst).

==================================== ===================== ===================== ====================
Figure                               Release 1.9           Release 1.10          Target
==================================== ===================== ===================== ====================
Setup / hold, partition, every mode  +0.410 / +0.142 ns    +0.403 / +0.146 ns    no negative slack
and corner
Setup / hold, top                    +0.136 / +0.093 ns    +0.185 / +0.087 ns    no negative slack
Setup / hold, flat, all three modes  +0.136 / +0.071 ns    +0.102 / +0.066 ns    no negative slack
seed_cycles, max_seed_cycles,        113, 120, 118         113, 120, 118         at most 120
wide_region_seed_cycles
vote_rate_pct, seed_interval_cycles, 100, 54, 46           100, 54, 46           equal
workload_hit_rate_pct
bist_cycles                          5,254                 5,254                 at most 12,000
Hit to vote write                    at most 10, all 12    at most 10, all 12    at most 10 cycles
                                     runs, RTL and         runs, RTL and
                                     netlists              netlists
Partition utilization, die area      53.20%, 860,298 um2   52.67%, 860,298 um2   51% to 53%, at most
                                     (missed)                                    870,000 um2
Partition clock buffers              710                   339                   --
Cells at synthesis, partition / top  13,831 / 63,407       13,831 / 62,988       at most 32,000 /
                                                                                 84,000
power_mw (workload), top with its    102.94 mW             95.19 mW              at most 103 mW at
partitions                                                                       125 MHz
Partition power (its clock tree)     17.96 mW (5.94 mW)    15.83 mW (3.86 mW)    --
Top cell area                        1,308,890 um2         1,341,856 um2         1,230,000 um2
                                                                                 (release 1.5's,
                                                                                 missed)
IR drop, partition / top             0.046% / 0.205%       0.031% / 0.182%       at most 1.5% each
Spare sites, partition               11, 1.65%, 352.0 um   12, 1.83%, 278.4 um   1% to 2%, within
                                     (missed)                                    350 um
Spare sites, top                     51, 1.62%, 313.3 um,  50, 1.55%, 283.5 um,  1% to 2%, within
                                     site 39 incomplete    all complete          350 um, complete
                                     (missed)
Scan chains, top                     16, 1,092 to 1,094    16, 1,092 to 1,094    within two flops
Mutants, all / control               part 27/30, 20/20;    part 26/30, 20/20;    at least 85% / 70%
                                     top 28/30, 20/20      top 28/30, 20/20
Coverage, lines / branches           99.4% / 98.7% (top),  99.4% / 98.7% (top),  at least 90% each
                                     98.8% / 98.7% (part)  98.8% / 98.7% (part)
Rebuild                              two clean builds      two clean builds      two clean builds
                                     equal                 equal                 equal
==================================== ===================== ===================== ====================

The top with its four partitions draws 95.19 mW where release 1.9 drew
102.94 mW: each partition 15.83 mW against 17.96 mW, of which 2.08 mW in
its clock tree (3.86 against 5.94 mW of clock power), and the top's own
cells 31.89 mW against 31.10 mW.

The top's cell area grew by 32,966 um2 and its own cells by about 3,000.
Its repair after global routing, which release 1.9's layout took back
("The repair is taken back ... it ended worse than it began"), went through
on this layout: it removed 1,640 buffers and inserted 4,617, and took the
slow corner's setup from -0.492 to -0.013 ns before detailed routing, for
+0.185 ns at sign-off against +0.136 ns. The top's global route ended
with 197 tracks over the adjusted capacity on 178 gcell edges, all with
free tracks (release 1.9: 1,486), and the detailed route with no
violation.

The partition's mutant draw left four survivors, all drawn and argued
before (README, Known limits): the BIST clock gate held open, a select bit
of the lane hit counters, a swap of the layer mask's bits in pairs, and the
lane clamp bound lowered to 2^18 - 1, which ``make clamp-proof`` proves
unobservable at the lane's outputs. The top's two survivors are release
1.9's (the merge's cand_valid reset and a stereo bypass term).

Paths
-----

The worst setup and hold path of each level, in every mode and corner,
from the project's timing reports of the release run
(scripts/worst_paths.py), with a shift hold row only where it differs
from func's; flat timing from ``make flat-timing``:

========= ===== ====== ===== ======= ==========================================================================
Level     Mode  Corner Check Slack   Worst path
========= ===== ====== ===== ======= ==========================================================================
partition func  slow   setup +0.403  g_lane[0].u_lane.u_hist.u_ram.u_macro to g_lane[0].u_lane.u_hist.report_layers[1]
partition func  slow   hold  +0.420  shadow_base[24] to active_base[59]
partition func  fast   setup +1.851  u_march.done to bist_done
partition func  fast   hold  +0.146  shadow_base[40] to shadow_base[41]
partition mbist all    both          as func
partition shift slow   setup +14.163 scan_en to g_lane[2].u_lane.u_hist.slot_stage_above[6]
partition shift fast   setup +17.526 scan_en to g_lane[2].u_lane.u_hist.slot_stage_above[6]
top       func  slow   setup +0.185  u_apb_bridge.acc_addr[2] to u_regs.acc_rdata[0]
top       func  slow   hold  +0.329  u_stream.peeked_word[7] to u_stream.a_word[2]
top       func  fast   setup +2.634  u_part3 to scan_out[15]
top       func  fast   hold  +0.114  u_hit_buffer.u_x_samples.sample[52][15] to u_hit_buffer.u_x_samples.sample[86][0]
top       mbist all    both          as func
top       shift slow   setup +9.767  rst_n to u_part2
top       shift fast   setup +15.856 rst_n to u_part2
top       shift fast   hold  +0.087  apb_pwrite to u_apb_bridge.apb_pready
flat      func  slow   setup +0.102  hold +0.330
flat      func  fast   setup +2.578  hold +0.097
flat      shift slow   setup +8.185  hold +0.300
flat      shift fast   setup +15.428 hold +0.066
========= ===== ====== ===== ======= ==========================================================================

The top's worst setup path is now the register file's read of an APB
access, from the bridge's core-side address to the read data register.

Macro clocks and port registers
-------------------------------

The clock plan of the release run gives the partition's macros 0.274 to
0.347 ns ahead of the registers' mean at the slow corner (the plan is
0.35 ns and the check asks at least 0.2 ns; lane 0's macro is the one that
fell short of the plan, at 0.274 ns) and its 150 port registers within
-0.022 to +0.033 ns of the mean of 1.195 ns. The top's SRAMs are 0.470 to
0.657 ns ahead of its registers' mean.

Exact rebuild
-------------

A clean clone of commit dc5c2c2 built both levels to GDS, and ``make
release-hashes`` wrote runs/release-1.10-partition.sha256 and
runs/release-1.10-top.sha256 (commit f2aa39d). The release run's clean
build gave the same hashes ("partition: all 11 files equal release
1.10's", "top: all 7 files equal release 1.10's"), and so did the
development build of run layout-1.10.

Hand-off and pictures
---------------------

``make handoff`` in the release clone, on its clean checkout of commit
f2aa39d and its build, wrote 24 views ("manifest: 24 views at
f2aa39d4ae275bf45d482716b8167c11607cac38"), after the run's own --record
change to runs/signoff.csv had been copied out and the checkout restored,
since the manifest refuses a changed checkout; both levels still equalled
the release 1.10 hashes afterwards. ``make pictures`` drew doc/layout.png
and doc/partition.png from the same build.

``make ci`` passed in a clean clone with an empty HOME on the records
commit 83a5e25 (11 steps, 22 min 11 s).

Not run or open
---------------

* The top's cell area target of release 1.5 (signoff/pending).
* The two-lane top is simulated only (``make bench-lanes2``).
* The figures of runs layout-1.10 and hashes-1.10 are from build folders
  of their own, not from committed runs of ``make signoff``.
