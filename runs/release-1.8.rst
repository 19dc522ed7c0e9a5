Release 1.8 (release-1.8)
=========================

Release 1.8 is the 125 MHz speed grade: the core clock at 8.000 ns in func
and mbist at both levels, with release 1.7's function, cycle counts and
floorplan, and ECO 1 in the sources (issue of release 1.8; architecture,
Changes after release 1.7; design review, Speed grade review). A layout
closed at 8.000 ns meets the required 115 MHz as well, so this is the one
layout that main builds; release 1.7 rebuilds from commit c53a831.

What changed, in order (runs/speed-grade.rst gives each round):

* ECO 1's RTL, model and bench patches went into the sources (6018a21), the
  registers run took ``+overflow``, and ``signoff lock`` passed. ``eco/``,
  ECO 1's design file and sign-off file left main; the metal-only change
  steps stayed, with nothing in them that names ECO 1's nets or sites
  (``flow/top/eco_lib.tcl``, ``eco_route``, ``eco_splice``, ``eco_final``,
  ``tools/eco.mk``, driven by ``ECO``). The folded sources' synthesis is
  proved equal to release 1.7's synthesis of the patched RTL
  (``make equiv-top-netlist TOP_EQ_OTHER=<release 1.7's
  build/eco1/top/synth/naivasha_htf.v>``, exit 0 in 1 min 44 s on four
  threads); release 1.6's synthesis, without ECO 1, gave no proof (exit 2).
* The core clock at 8.000 ns in both SDCs and design files (b44a9ad); the
  workload and seed runs at 8.000 ns, the APB, reset and BIST runs at
  8.695 ns; the partition's port budgets derived again (specification, Port
  budgets). The sampled index's two-cycle path rests on an assertion in the
  top's RTL, which the bench's runs at 8.000 ns checked at every load.
* Early macro clocks at both levels (00b7b23): the partition's two macro
  clock gates hang on a size-16 buffer at the clk port and the registers'
  tree starts two size-8 buffers later; the top's SRAM branches are
  balanced 0.55 ns ahead of the registers' mean.
* The neighbour check's count compares run beside its tag compares, which
  select last (39c536e), called for by the top's worst path at 00b7b23
  (stereo histogram 1's read data into ``report_bin[0]``, +0.066 ns);
  proved equal to the RTL before it (``make equiv-part-before``, exit 0).
* The lane's read leg, the march compare, the register read, the sampled
  index and the strip's wires needed no change of their own: the lane's
  RTL is release 1.7's (R20's read order as it was), and BIST still takes
  5,254 cycles.
* Tie cells marked dont_touch themselves (3fddd30), the lane clamp mutant
  proved, the clock plan and failing-endpoint listings added, each step's
  memory recorded by ``make signoff``.

The run
-------

Release 1.8 is commit 753cc98. It was built in a clean clone with an empty
build folder by one run, 96 min 51 s, with nothing else running on the
machine (started 12:57:47, ended 14:34:38 on 2026-12-27)::

    git clone <repository> naivasha-htf && cd naivasha-htf
    make signoff SIGNOFF_FLAGS=--record THREADS=8

Every step passed, in one piece. Each step's time and peak memory in use on
the machine (total less available, sampled every 5 s, from the run's
``build/checks/signoff_steps.tsv``):

================================================ ======= ======== ===========
Step                                             Result  Time (s) Peak (MB)
================================================ ======= ======== ===========
partition to GDS and views                       passed  38       989
top to GDS                                       passed  404      5,714
partition sign-off                               passed  767      14,348
top sign-off                                     passed  3,440    24,470
partition scan shift                             passed  1        867
top scan shift                                   passed  2        918
unknown values after reset                       passed  0        958
hit-to-vote latency                              passed  161      1,384
partition timing on the extracted layout         passed  43       970
top timing on the extracted layout               passed  295      1,670
top scan enable tree in shift                    passed  80       1,778
top synthesis netlist proved against the RTL     passed  47       2,966
flat timing                                      passed  46       1,404
partition floorplan and scan check               passed  0        765
partition utilization as routed                  passed  1        768
top floorplan and scan check                     passed  0        825
top floorplan and scan check as routed           passed  1        832
partition spare sites                            passed  2        853
top spare sites                                  passed  7        1,102
top TopMetal2 spacing                            passed  5        949
partition equal to release 1.8                   passed  3        928
top equal to release 1.8                         passed  12       974
spare marks on both levels' final databases      passed  2        835
clock plan of both levels                        passed  108      1,776
failing endpoints by class                       passed  312      1,695
lane clamp mutant proof                          passed  33       960
================================================ ======= ======== ===========

The highest peak, 24.5 GB in the top's sign-off, leaves half the machine's
47 GB free. Runs that take 0 to 2 s are the simulator's short scan and
unknown-value benches and the scripts that read one report.

The verdict lines of the run, then of each configuration under the release
bars, run after it one at a time in the same clean clone with an output
folder of its own::

    signoff run signoff/htf_part.toml --release --out build/signoff/release_part
    signoff run signoff/naivasha_htf.toml --release --out build/signoff/release_top

.. code-block:: text

    SIGNOFF PASS htf_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS naivasha_htf: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff: PASS at every level
    SIGNOFF PASS htf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS naivasha_htf: 31 passed; not applicable: frozen, rebuilt, faults

The record check is not applicable in the run itself, which writes the
figures (``--record``: 20 of the partition, 22 of the top into
runs/signoff.csv, in place of release 1.7's rows); under the release bars it
compared them (20 of 20 and 22 of 22). The partition's run under the release
bars took 9 min 18 s and the top's 22 min 39 s (its DRC 1,093 s, LVS 808 s,
the levels check passing on the partition's own run). ``make ci`` passed in
clean clones with an empty HOME on commit 753cc98 (10 steps, 16 min 3 s)
and on the records commit b5ac9ae (10 steps, 14 min 26 s).

Targets
-------

By sign-off's figures and the project's own scripts in the release run;
release 1.7's from its record (runs/release-1.7.rst).

==================================== ===================== ===================== ====================
Figure                               Release 1.7, 8.695 ns Release 1.8           Target
==================================== ===================== ===================== ====================
Core clock, func and mbist           8.695 ns              8.000 ns              8.000 ns
Setup / hold, partition, every mode  +0.363 / +0.145 ns    +0.367 / +0.138 ns    no negative slack
and corner
Setup / hold, top                    +0.260 / +0.098 ns    +0.113 / +0.090 ns    no negative slack
Setup / hold, flat, all three modes  +0.259 / +0.064 ns    +0.113 / +0.051 ns    no negative slack
seed_cycles, max_seed_cycles,        113, 120, 118         113, 120, 118         equal
wide_region_seed_cycles
vote_rate_pct, seed_interval_cycles, 100, 54, 46           100, 54, 46           equal
workload_hit_rate_pct
bist_cycles                          5,254                 5,254                 at most 12,000
Hit to vote write                    at most 10 cycles     at most 10, all 12    at most 10 cycles
                                                           runs, RTL and
                                                           netlists
Partition utilization, die area      52.88%, 860,298 um2   52.78%, 860,298 um2   51% to 53%, at most
                                                                                 870,000 um2
Top outline, channels                3,640 x 1,820 um,     unchanged, 39.84 um   unchanged, at most
                                     39.84 um                                    40 um
Cells at synthesis, partition / top  13,878 / 60,040       13,797 / 60,190       at most 32,000 /
                                                                                 84,000
power_mw (workload)                  90.20 mW at 115 MHz   97.37 mW at 125 MHz   at most 103 mW at
                                                                                 125 MHz
IR drop, partition / top             0.040% / 0.18%        0.041% / 0.190%       at most 1.5% each
Spare sites                          1.66% / 1.41%,        1.37% / 1.52%,        1% to 2%, every
                                     272.5 / 280.4 um      328.4 / 303.9 um      cell within 350 um
Scan chains                          16, within two flops  16, 1,091 or 1,092    16, within two flops
Mutants, all / control               part 26/30, 20/20;    part 26/30, 20/20;    at least 85% / 70%
                                     top 28/30, 20/20      top 28/30, 20/20
Coverage, lines / branches           99.4% / 98.8%         99.4% / 98.8% (top),  at least 90% each
                                                           98.8% / 98.7% (part)
Release run                          ECO sign-off step     one piece             one piece
                                     run again
Rebuild                              release 1.7's hashes  new hashes, two clean new hashes, two
                                                           builds equal          clean builds equal
==================================== ===================== ===================== ====================

The partition's power is 16.54 mW (release 1.7: 15.40 mW at 115 MHz) and
the top's own 31.21 mW; the top's figure adds the four partitions from
their own sign-off run. The top's cell area, 1,306,604 um2 with 48 spare
sites, stays over release 1.5's target (signoff/pending).

Paths
-----

The path classes at 8.000 ns, before (release 1.7's databases) and after
(this release), are in runs/speed-grade.rst: before, 59 failing endpoints
in the partition, 162 at the top and 460 flat, all setup at the slow corner
in func and mbist; after, none in any level, mode or corner (``make
path-classes`` in the release run).

The worst setup and hold path of each level and of flat timing, in every
mode and corner, from the project's timing reports of the release run
(scripts/worst_paths.py):

========= ===== ====== ===== ======= ==========================================================================
Level     Mode  Corner Check Slack   Worst path
========= ===== ====== ===== ======= ==========================================================================
partition func  slow   setup +0.367  g_lane[0].u_lane.u_hist.u_ram.u_macro to g_lane[0].u_lane.u_hist.report_layers[1]
partition func  slow   hold  +0.433  in_x[15] to pred_x[15]
partition func  fast   setup +1.896  u_march.done to bist_done
partition func  fast   hold  +0.138  active_base[10] to active_base[79]
partition mbist slow   setup +0.367  as func
partition mbist slow   hold  +0.433  as func
partition mbist fast   setup +1.896  as func
partition mbist fast   hold  +0.138  as func
partition shift slow   setup +15.394 scan_en to active_base[23]
partition shift slow   hold  +0.433  in_x[15] to pred_x[15]
partition shift fast   setup +18.015 scan_en to g_lane[2].u_lane.u_hist.slot_stage_bin[4]
partition shift fast   hold  +0.138  active_base[10] to active_base[79]
top       func  slow   setup +0.113  u_reset_ctrl.u_core_reset_sync.stage2_q to u_part2 (rst_n)
top       func  slow   hold  +0.426  u_hit_buffer.u_x_samples.sample_start[6][1] to g_lookup[1].end_address[4]
top       func  fast   setup +2.841  u_part2 to scan_out[11]
top       func  fast   hold  +0.116  seed_data[51] to u_seed_path.seed_id[3]
top       mbist slow   setup +0.113  as func
top       mbist slow   hold  +0.426  as func
top       mbist fast   setup +2.841  as func
top       mbist fast   hold  +0.116  as func
top       shift slow   setup +10.266 rst_n to u_part2
top       shift slow   hold  +0.313  apb_psel to u_apb_bridge.apb_state[0]
top       shift fast   setup +15.927 rst_n to u_part3
top       shift fast   hold  +0.090  apb_psel to u_apb_bridge.apb_state[0]
flat      func  slow   setup +0.113  u_reset_ctrl.u_core_reset_sync.stage2_q to u_part2/g_lane[2].u_lane.u_hist.slot_votes[3][0]
flat      func  slow   hold  +0.425  seed_data[51] to u_seed_path.seed_id[3]
flat      func  fast   setup +2.718  u_part2/g_lane[2].u_lane.u_hist.slot_votes[3][3] to scan_out[11]
flat      func  fast   hold  +0.077  seed_data[51] to u_seed_path.seed_id[3]
flat      mbist slow   setup +0.113  as func
flat      mbist slow   hold  +0.425  as func
flat      mbist fast   setup +2.718  as func
flat      mbist fast   hold  +0.077  as func
flat      shift slow   setup +10.035 scan_en to u_part3/active_base[23]
flat      shift slow   hold  +0.247  apb_psel to u_apb_bridge.apb_state[0]
flat      shift fast   setup +15.969 rst_n to u_part3/g_lane[2].u_lane.u_hist.slot_votes[3][0]
flat      shift fast   hold  +0.051  apb_psel to u_apb_bridge.apb_state[0]
========= ===== ====== ===== ======= ==========================================================================

The top's worst setup path at 8.000 ns is the core reset synchronizer's
release into the partitions' rst_n pins (a recovery check inside them, flat),
no longer a read-data path; the partition's is lane 0's neighbour check.

Macro clocks
------------

The clock plan of the release run (``make clock-plan``, late arrivals on the
extracted layout, ns):

========= ====== =================================== ================ ===================================
Level     Corner Macros, clock pins                  Registers' mean  Macros ahead of the mean
========= ====== =================================== ================ ===================================
partition slow   lanes 0 to 2: 0.815 to 0.885        1.216            0.331 to 0.400
partition fast   lanes 0 to 2: 0.358 to 0.400        0.539            0.140 to 0.181
top       slow   hit banks 1.985 to 2.059, stereo    2.597            0.528 to 0.612
                 histograms 2.019 to 2.069
top       fast   hit banks 0.922 to 0.964, stereo    1.191            0.223 to 0.269
                 histograms 0.946 to 0.968
========= ====== =================================== ================ ===================================

The partition's 149 port registers spread over 0.116 ns at the slow corner
(-0.052 to +0.065 ns from the registers' mean) and 0.042 ns at the fast
corner, and sign-off's clock check of the registers on port paths passed at
both levels. The tree step placed the lead: ``macro clock: 2 buffers ahead
of the registers' tree, macro pins at 0.861 ns, registers at 1.202 ns, lead
0.341 ns (planned 0.35)``. The partition's insertion delay is 1.18 ns at the
slow corner (0.85 ns in release 1.7); the top's branches to the partition
pins keep 0.34 to 0.89 ns of balance delay, and its SRAM branches 0.17 to
0.39 ns. The hold at every macro input was met at the fast corner (the
tree, route and ECO stages report it, and sign-off's slack check times it).

Partition area budget
---------------------

============================== ==================
Figure                         Release 1.8
============================== ==================
Die (784.8 x 1,096.2 um)       860,298 um2
Core (775.2 x 1,088.64 um)     843,914 um2
Macros (3 lane SRAMs)          172,562 um2
Standard cells, placed         272,873 um2, 16,927 cells
Utilization                    52.78% (51% to 53%)
Spare sites                    9 sites, 3,723 um2, 1.37%
Cells at synthesis             13,797
============================== ==================

The partition kept its outline and rows, and no spare site was given up.

Exact rebuild
-------------

Both levels' files (synthesis netlists, final DEF, the partition's LEF and
three Liberty views, final netlists, SPEF at three corners and both GDS)
were hashed into runs/release-1.8-partition.sha256 and
runs/release-1.8-top.sha256 from a clean build of commit 4cbc7fc's scripts
(9 min 11 s at THREADS=8; commit 753cc98 adds only the hashes, records and
checks that do not touch the flow). The release run's clean build gave the
same 18 hashes ("partition: all 11 files equal release 1.8's", "top: all 7
files equal release 1.8's"), and so did the development build in which the
grade was made, by the DEF and netlist hashes compared.

Hand-off and pictures
---------------------

``make handoff`` on a clean checkout of the release build stopped first on
the missing mask list (``manifest: missing mask_list.txt``), a view that
only a metal-only change has; commit f958d63 makes the manifest expect it
only then (``--mask-list`` when ``ECO`` names a change), and ``make
handoff`` from the clean commit f958d63 on the same build wrote 24 views
(``manifest: 24 views at f958d63c...``). That first attempt, started in a
fresh clone on the release build, extracted the partition's SPEF and wrote
its views again, since its clone's scripts were newer by date than the
build's files; the files came back with the same content, and both levels
still equal the release hashes there (``make check-part-release
check-top-release``: "all 11 files", "all 7 files equal release 1.8's").
It ran beside the partition's run under the release bars, which reads the
partition's synthesis netlist, DEF and GDS only. ``make pictures`` drew
doc/layout.png and doc/partition.png from the release build.

The bench
---------

The bench and model are the lock's (release 1.7's patched bench). The
workload and seed runs ran at 8.000 ns and the APB, reset and BIST runs at
8.695 ns. Every run printed the same FIGURE lines as release 1.7's top with
ECO 1 (``scripts/compare_figures.py --ignore-arg period_ns`` on the
development sign-off run of the same layout against release 1.7's: "all 12
runs print the same 15 FIGURE lines"), and the release run's sign-off
figures equal them: vote_rate_pct 100, seed_interval_cycles 54,
workload_hit_rate_pct 46, seed_cycles 113, max_seed_cycles 120,
wide_region_seed_cycles 118 and bist_cycles 5,254, the last unchanged since
the BIST runs keep 8.695 ns. The sampled index's two-cycle path rests on an
assertion in the top's RTL that no seed is in its lookup steps during a
load or the two cycles after; it held in every run at 8.000 ns.
Findings from reading release 1.7
---------------------------------

============================================== ===============================================
Finding                                        What changed
============================================== ===============================================
the release run did not pass in one piece:     this run is one ``make signoff`` in a clean
three sign-off runs at once on 47 GB, and the  clone with nothing beside it; each step's time
kernel killed the ECO's                        and peak memory in use on the machine are
                                               recorded (section The run), and the runs under
                                               the release bars came after it, one at a time
the partition mutant that lowers the lane's    proved with the equivalence checker: the lane
prediction clamp to 2^18 - 1 was only argued   with the drawn mutant equals the lane at its
                                               outputs for each LANE, and a copy with the
                                               observable bound 2^16 - 1 differs (exit 1 with
                                               a trace); make clamp-proof redoes it on the
                                               lane as this release leaves it, in make
                                               signoff (runs/clamp-proof.rst)
tie cells carried no dont_touch mark of their  the flow marks each tie cell at both levels,
own                                            and the mark check judges the cell as well as
                                               its net; it failed on a copy with one tie's
                                               mark cleared (runs/own-checks.rst)
doc/design_review.rst lacked R18 to R21 and    the speed grade review table, each case with
the smaller cases                              its fix and the test or run that covers it
============================================== ===============================================

Not run or open
---------------

* The top's cell area target of release 1.5 stays missed (1,306,604 um2,
  signoff/pending).
* The top keeps +0.113 ns of setup at 8.000 ns (the reset's release into
  the partitions) and flat +0.051 ns of hold in shift at the fast corner;
  the partition keeps +0.367 ns. No margin beyond sign-off's bars was a
  target.
* The lane's read leg (R20) and the march compare were not restructured:
  the early macro clock and the repair closed them, so their RTL is
  release 1.7's; BIST keeps its 5,254 cycles.
* No delayed capture clock was used anywhere (R21); the top's listing of its
  port registers' spread (1.718 ns at the slow corner) counts every clk
  register that a port reaches, test ports included, and is a listing, not
  a bar.
* The bench figure comparison against release 1.7 ran on the development
  sign-off run of the same layout (equal by hash), since release 1.7's
  bench logs are not rebuilt by the release run.
* The fold proof against release 1.7's patched synthesis needs that netlist
  from release 1.7's build (commit c53a831), so it is a one-time run of the
  development build and not a step of ``make signoff``.
* Release 1.7's partition in the build cache, which the before listing of
  runs/speed-grade.rst timed, was rebuilt with the grade's scripts by a
  mistaken make call after the listing (runs/own-checks.rst).
* Sign-off's rtl check leaves 410 of the top's 28,394 and 83 of the
  partition's 6,892 compare points to random cycles, with no difference.
* Partition mutants 26/30: the clamp survivor is proved unobservable; the
  other three are release 1.6's, argued in the README.
