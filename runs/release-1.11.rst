Release 1.11 (release-1.11)
===========================

Release 1.11 is release 1.10 with two changes of the top's RTL: the APB
bridge's mend of design review R29 (commit aada0f8, runs/apb-reset-writes.rst)
and the sampled index's window copies (commit 0d1794e,
runs/lookup-copies.rst). The partition is release 1.10's, equal by hash.
The top is laid out anew at release 1.10's clock of 8.000 ns, outline,
channels, pins, pin order and macro places. Both levels pass their whole
sign-off and the release bars, and every own check of the release run
passes.

The run
-------

Release 1.11 is commit c41c934, which adds the hashes of run hashes-1.11
(a clean build of commit 0d1794e) and sets RELEASE to 1.11. It was built in
a clean clone with an empty build folder by one run, 124 min 23 s (started
16:47:51, ended 18:52:14 on 2026-12-28)::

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
partition to GDS and views                       passed  27       1,975
top to GDS                                       passed  305      7,261
partition sign-off                               passed  861      13,707
top sign-off                                     passed  4546     30,840
partition scan shift                             passed  1        912
top scan shift                                   passed  4        983
unknown values after reset                       passed  0        1,064
hit-to-vote latency                              passed  313      21,810
partition timing on the extracted layout         passed  54       14,973
top timing on the extracted layout               passed  433      20,504
top scan enable tree in shift                    passed  95       21,467
top synthesis netlist proved against the RTL     passed  21       22,334
flat timing                                      passed  49       20,235
partition floorplan and scan check               passed  0        17,630
partition utilization as routed                  passed  0        17,652
top floorplan and scan check                     passed  1        17,689
top floorplan and scan check as routed           passed  1        17,674
partition spare sites                            passed  2        17,701
top spare sites                                  passed  8        18,057
top TopMetal2 spacing                            passed  4        17,957
partition equal to release 1.11                  passed  3        17,992
top equal to release 1.11                        passed  23       18,151
spare marks on both levels' final databases      passed  2        16,950
clock plan of both levels                        passed  119      20,644
failing endpoints by class                       passed  454      15,518
lane clamp mutant proof                          passed  41       11,194
bench runs at LANES = 2                          passed  4        10,114
APB bridge reset structure                       passed  41       10,888
BIST run request timed at both levels            passed  51       12,847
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
compared them. Only the top's figures changed in runs/signoff.csv. The
partition's run under the release bars took 24 min 3 s, beside the top's
sign-off, and the top's 33 min 13 s, beside the last own checks and then
alone.

Targets
-------

By sign-off's figures and the project's own scripts in the release run;
release 1.10's from its record (runs/release-1.10.rst).

==================================== ===================== ===================== ====================
Figure                               Release 1.10          Release 1.11          Target
==================================== ===================== ===================== ====================
Setup / hold, partition, every mode  +0.403 / +0.146 ns    +0.403 / +0.146 ns    no negative slack
and corner
Setup / hold, top                    +0.185 / +0.087 ns    +0.240 / +0.083 ns    no negative slack
Setup / hold, flat, all three modes  +0.102 / +0.066 ns    +0.240 / +0.060 ns    no negative slack
seed_cycles, max_seed_cycles,        113, 120, 118         113, 120, 118         at most 120
wide_region_seed_cycles
vote_rate_pct, seed_interval_cycles, 100, 54, 46           100, 54, 46           equal
workload_hit_rate_pct
bist_cycles                          5,254                 5,254                 at most 12,000
Hit to vote write                    at most 10, all 12    at most 10, all 12    at most 10 cycles
                                     runs, RTL and         runs, RTL and
                                     netlists              netlists
Partition utilization, die area      52.67%, 860,298 um2   52.67%, 860,298 um2   51% to 53%, at most
                                                                                 870,000 um2
Cells at synthesis, partition / top  13,831 / 62,988       13,831 / 64,103       at most 32,000 /
                                                                                 84,000
Top flops                            9,147                 9,449                 --
power_mw (workload), top with its    95.19 mW              96.92 mW              at most 103 mW at
partitions                                                                       125 MHz
Top cell area                        1,341,856 um2         1,366,679 um2         1,230,000 um2
                                                                                 (release 1.5's,
                                                                                 missed)
IR drop, partition / top             0.031% / 0.182%       0.031% / 0.183%       at most 1.5% each
Spare sites, partition               12, 1.83%, 278.4 um   12, 1.83%, 278.4 um   1% to 2%, within
                                                                                 350 um
Spare sites, top                     50, 1.55%, 283.5 um,  47, 1.43%, 285.9 um,  1% to 2%, within
                                     all complete          all complete          350 um, complete
Scan chains, top                     16, 1,092 to 1,094    16, 1,111 to 1,113    within two flops
Mutants, all / control               part 26/30, 20/20;    part 27/30, 20/20;    at least 85% / 70%
                                     top 28/30, 20/20      top 28/30, 20/20
Coverage, lines / branches           99.4% / 98.7% (top),  99.4% / 98.7% (top),  at least 90% each
                                     98.8% / 98.7% (part)  98.8% / 98.7% (part)
Rebuild                              two clean builds      two clean builds      two clean builds
                                     equal                 equal                 equal
==================================== ===================== ===================== ====================

The top with its four partitions draws 96.92 mW where release 1.10 drew
95.19 mW. The partitions draw 15.83 mW each, as before, and the top's own
cells 33.62 mW against 31.89 mW, with the APB bridge's two new flops and the
sampled index's 300. The top's cell area grew by 24,823 um2 and its cells
at synthesis by 1,115. The top's wires are 5.80 m long against 6.01 m.

The partition's mutant draw left three survivors, all drawn and argued
before (README, Known limits): the BIST clock gate held open, a select bit
of the lane hit counters and a swap of the layer mask's bits in pairs. The
lane clamp bound, drawn in releases 1.8 to 1.10, was not drawn this time;
``make clamp-proof`` still runs and passes. The top's two survivors are
release 1.10's (the merge's cand_valid reset and a stereo bypass term).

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
top       func  slow   setup +0.240  u_apb_bridge.acc_addr[5] to u_regs.acc_rdata[1]
top       func  slow   hold  +0.283  u_seed_path.coarse_end[5][9] to u_seed_path.range_end[59]
top       func  fast   setup +2.762  u_part3 to scan_out[15]
top       func  fast   hold  +0.083  seed_data[14] to u_seed_path.x_ref[14]
top       mbist all    both          as func
top       shift slow   setup +10.366 rst_n to u_apb_bridge.apb_prdata[21]
top       shift fast   setup +16.027 rst_n to u_apb_bridge.apb_prdata[21]
flat      func  slow   setup +0.240  hold +0.282
flat      func  fast   setup +2.656  hold +0.060
flat      shift slow   setup +8.255  hold +0.270
flat      shift fast   setup +15.436 hold +0.060
========= ===== ====== ===== ======= ==========================================================================

The top's worst setup path is the register file's read of an APB access,
as in release 1.10. The sampled index's lookup, the worst path of the first
layout of the bridge mend, is not among the five worst paths of the core
clock that the report lists.

Macro clocks and port registers
-------------------------------

The partition's clock plan is release 1.10's: its macros stand 0.274 to
0.347 ns ahead of the registers' mean at the slow corner and its 150 port
registers within -0.022 to +0.033 ns of the mean of 1.195 ns. The top's
SRAMs are 0.478 to 0.607 ns ahead of its registers' mean of 2.651 ns.

Exact rebuild
-------------

A clean clone of commit 0d1794e built both levels to GDS, and ``make
release-hashes`` wrote runs/release-1.11-partition.sha256 and
runs/release-1.11-top.sha256 (commit c41c934). The development build of run
copies-top-1 gave the same 18 files, and the partition's 11 equal release
1.10's. The release run's clean build gave the same hashes ("partition: all
11 files equal release 1.11's", "top: all 7 files equal release 1.11's").

Hand-off and pictures
---------------------

``make handoff`` in the release clone, on its clean checkout of commit
c41c934 and its build, wrote 24 views ("manifest: 24 views at
c41c934cf5f52b47f2aa17336517cf0c8688f0da"), after the run's own --record
change to runs/signoff.csv had been copied out and the checkout restored,
since the manifest refuses a changed checkout; both levels still equalled
the release 1.11 hashes afterwards. ``make pictures`` drew doc/layout.png
and doc/partition.png from the same build; the partition's picture is
unchanged.

``make ci`` passed in a clean clone with an empty HOME on the records
commit a8c8427 (11 steps, 20 min 31 s).

Not run or open
---------------

* The top's cell area target of release 1.5 (signoff/pending).
* The two-lane top is simulated only (``make bench-lanes2``).
* The figures of runs copies-top-1 and hashes-1.11 are from build folders
  of their own, not from committed runs of ``make signoff``.
* The bench runs took 95 s in all at the top (sign-off's rtl_simulation_s),
  over the 40 s that sign-off notes as slowing its gate-level and mutation
  runs.
