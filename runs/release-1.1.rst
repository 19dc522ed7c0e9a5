release-1.1: make signoff and make handoff from a clean checkout
================================================================

Commit 8533ee5 was checked out into a new worktree with an empty build
folder, and ``make signoff SIGNOFF_FLAGS=--record`` then ``make handoff`` and
``make pictures`` ran there: 44 minutes 6 seconds for make signoff (the top's
sign-off took 34 of them, most of it the DRC deck) and 16 seconds for make
handoff.

Changes since release 1.0
-------------------------

* The bench pulses both resets in scan mode with the clocks stopped, at each
  of the first twelve cycles of an APB write, and writes and reads THRESH
  back as soon as the clocks restart (commit f0dd0e5). In scan mode the
  resets bypass their synchronizers, so a flop that lost its asynchronous
  reset keeps its value through the pulse: the request synchronizer's second
  stage then lets the bridge answer the next write with a stale acknowledge,
  and the read-backs fail. The top's mutants went from 25 to 26 of 30.
* The second review's S3 seeds have 24 stereo reads each, and every run
  prints seed_cycles for its own seeds with 48 x-window hits (commit
  7a6e7d2). The stream reads the next layer's first word in the
  layer-change cycle and the stereo pass finishes a cycle earlier (commits
  3ad4402 to bbaa78c). runs/s3-latency.rst has the figures.
* The top's APB flops stay inside one scan segment (commit 8533ee5).

Verdicts
--------

::

  SIGNOFF PASS htf_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN naivasha_htf (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
  OPEN  goals        4 of 5 items passed, 0 s
          fail bench_wide_region_seed_cycles: 126 (at most 120) [open: ...]

The record check was not compared in this run, which wrote both levels'
figures into runs/signoff.csv; they were committed from it. make signoff
ends with "FAIL in: top sign-off", since only SIGNOFF PASS counts as a pass
there.

Sign-off figures
----------------

================================= ============== ==============
Figure                            htf_part       naivasha_htf
================================= ============== ==============
Synthesis cells                   13,878         42,242
Logic cells, buffers aside        13,099         40,453
Placed cells                      16,404         51,665
Registers                         2,084          6,410
Die area (um2)                    860,298        6,624,800
Utilization                       52.1%          71.0%
Setup slack, all modes (ns)       +0.534         +0.565
Hold slack, all modes (ns)        +0.147         +0.025
Power (mW)                        14.85          96.30
IR drop                           0.028%         0.188%
Lines / branches covered          98.4% / 98.3%  99.2% / 98.5%
Mutants, all / control            26/30, 20/20   26/30, 20/20
DRC markers, router violations    0, 0           0, 0
seed_cycles, workload             113            113
seed_cycles, worst of all runs    126            126
wide_region_seed_cycles           126            126
vote_rate_pct                     100            100
bist_cycles (pins)                5,254          5,254
================================= ============== ==============

The top's hold slack of +0.025 ns is in shift at the fast corner; in func
and mbist it is +0.131 ns. Gate-level simulation passed every run on both
netlists from three random starts and from all ones, the scan-mode resets
among them.

The project's own checks
------------------------

All passed in the same run.

================================= ============================================
Check                             Result
================================= ============================================
Scan shift, partition             4 chains of 521 flops, every bit after
                                  exactly 521 shifts
Scan shift, top (final netlists)  16 chains of 921 or 922 flops (top segments
                                  of 400 or 401)
Unknown values after reset        none on the control outputs, RTL and
                                  netlists
Timing on the extracted layout,   setup +0.534 ns, hold +0.147 ns in every
partition                         mode and corner
Timing on the extracted layout,   setup +0.565 ns (func), hold +0.131 ns
top                               (func), +0.025 ns (shift, fast)
Flat timing                       passed in every mode and corner
Floorplan and scan, both levels   passed; partition utilization 52.1% routed
TopMetal2 spacing (TM2.bR)        passed
================================= ============================================

Flat timing read both levels' final netlists with their SPEF, one session a
mode and corner. The worst paths:

===== ===== ======== ============================================================
Mode  Corn. Slack ns Path
===== ===== ======== ============================================================
func  slow  +0.526   u_part3 lane 0 histogram macro read to its forward_word[1]
func  fast  +0.125   hold, input seed_data[45] to u_seed_path.curv[13]
mbist slow  +0.526   as func
mbist fast  +0.125   as func
shift slow  +11.041  setup, scan_en to a lane slot register in u_part1
shift fast  +0.006   removal, presetn to the APB reset synchronizer's second
                     stage
===== ===== ======== ============================================================

The shift removal check at the fast corner has 6 ps to spare in flat timing
and 25 ps in sign-off's own timing of the top. It passes, but it is the
tightest margin of the release.

Hand-off
--------

make handoff wrote 24 views and build/handoff/MANIFEST.tsv, as for release
1.0: GDS of both levels (top 90.4 MB, partition 21.8 MB), LEF abstracts,
Liberty of both levels at slow, typical and fast, SPEF at the three corners,
plain SDC of each level and mode, the flat netlist and the pin table. The
manifest marks the commit as "8533ee5+dirty": the tree differed from the
commit only in runs/signoff.csv, which --record wrote, and in doc/layout.png,
which make pictures redrew.

Release bars on the partition
-----------------------------

``signoff run signoff/htf_part.toml --release`` then ran on the same build
folder, with the figures just recorded::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS htf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

It was not run on the top, which is not signed off.

Open items
----------

* bench_wide_region_seed_cycles: 126 cycles against 120 (signoff/pending),
  after three attempts; runs/s3-latency.rst gives what limits it.
* The top's four remaining mutant survivors cannot show at an output or are
  not reached by a short test: the peek's region test stuck true (it only
  changes which word a free read cycle fetches), the merge's cand_valid
  without reset (cleared at the first clock edge of a functional reset, and
  in scan mode only seen after leaving scan mode without a reset, which the
  specification does not define), a BIST cycle-counter bit above any run
  length (a run is 5,133 cycles), and a stereo bypass term that no reachable
  state uses.
* The top's own logic is about three times the requirements' estimate of
  14,000 cells.
