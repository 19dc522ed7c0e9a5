release-1.2: make signoff and make handoff from a clean checkout
================================================================

Commit 3d86ff5 was cloned into a new checkout with an empty build folder,
and ``make signoff SIGNOFF_FLAGS=--record`` then ``make handoff`` and
``make pictures`` ran there: 49 minutes 57 seconds for make signoff (the
top's sign-off took 38 of them, most of it the DRC deck). ``make ci`` passed
in another clean clone of the same commit with an empty HOME (9 steps, 400
seconds).

Changes since release 1.1
-------------------------

* The X bank's coarse index has 32 regions of 2,048 x units a layer, and
  the stream reads the next layer's first word before the old layer's last
  word is known, in two ways that are dropped and made again when they
  turn out early (commits 395c089 and 8d4bb43, runs/s3-index.rst). The
  second review's S3 seeds and a sweep of 1,190 placements of them now take
  at most 120 cycles. The plan review behind it is in doc/design_review.rst.
* The bench checks region edges, every kind of layer change, and the
  120-cycle limit on every S3 seed of its sweep (commits 53f36b6 and
  c796145).
* Each macro BIST enable gets a buffer beside its macros (commit 2dfacfc).
* signoff/pending is empty (commit 3d86ff5).

Verdicts
--------

::

  SIGNOFF PASS htf_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS naivasha_htf: 30 passed; not applicable: frozen, rebuilt, faults, record
  signoff: PASS at every level

The record check was not compared in this run, which wrote both levels'
figures into runs/signoff.csv; they were committed from it.

Sign-off figures
----------------

================================= ============== ==============
Figure                            htf_part       naivasha_htf
================================= ============== ==============
Synthesis cells                   13,878         46,026
Logic cells, buffers aside        13,099         44,023
Placed cells                      16,404         57,254
Registers                         2,084          7,089
Die area (um2)                    860,298        6,624,800
Utilization                       52.1%          72.3%
Setup slack, all modes (ns)       +0.534         +0.501
Hold slack, all modes (ns)        +0.147         +0.071
Power (mW)                        14.85          100.56
IR drop                           0.028%         0.193%
Lines / branches covered          98.4% / 98.3%  99.2% / 98.4%
Mutants, all / control            26/30, 20/20   27/30, 20/20
DRC markers, router violations    0, 0           0, 0
seed_cycles, workload             113            113
seed_cycles, worst of all runs    120            120
wide_region_seed_cycles           120            120
vote_rate_pct                     100            100
bist_cycles (pins)                5,254          5,254
================================= ============== ==============

The top's hold slack of +0.071 ns is in shift at the fast corner; in func
and mbist it is +0.132 ns. Gate-level simulation passed every run on both
netlists.

The project's own checks
------------------------

All passed in the same run.

================================= ============================================
Check                             Result
================================= ============================================
Scan shift, partition             4 chains of 521 flops, every bit after
                                  exactly 521 shifts
Scan shift, top (final netlists)  16 chains of 964 or 965 flops (top segments
                                  of 443 or 444)
Unknown values after reset        none on the control outputs, RTL and
                                  netlists
Timing on the extracted layout,   setup +0.534 ns, hold +0.147 ns in every
partition                         mode and corner
Timing on the extracted layout,   setup +0.501 ns (func), hold +0.132 ns
top                               (func), +0.071 ns (shift, fast)
Flat timing                       passed in every mode and corner
Floorplan and scan, both levels   passed; partition utilization 52.1% routed
TopMetal2 spacing (TM2.bR)        passed
================================= ============================================

Flat timing read both levels' final netlists with their SPEF, one session a
mode and corner. The worst paths:

===== ===== ======== ============================================================
Mode  Corn. Slack ns Path
===== ===== ======== ============================================================
func  slow  +0.501   u_stereo.pred_layer[1] to u_stereo.p1_step_q[19]
func  fast  +0.099   hold, input seed_data[29] to u_seed_path.slope[13]
mbist slow  +0.501   as func
mbist fast  +0.099   as func
shift slow  +8.997   setup, scan_en to a lane slot register in u_part3
shift fast  +0.040   removal, presetn to the APB reset synchronizer's first
                     stage
===== ===== ======== ============================================================

Hand-off
--------

make handoff wrote 24 views and build/handoff/MANIFEST.tsv: GDS of both
levels (top 95.7 MB, partition 21.8 MB), LEF abstracts, Liberty of both
levels at slow, typical and fast, SPEF at the three corners, plain SDC of
each level and mode, the flat netlist and the pin table. The manifest marks
the commit as "3d86ff5+dirty": the tree differed from the commit only in
runs/signoff.csv, which --record wrote, and in doc/layout.png, which make
pictures redrew.

Open items
----------

* Requirement 1 holds for the S3 seeds and their sweep, but not for every
  possible seed: seeds whose layers have many hits below their windows in
  the windows' first X-bank regions can take more than 120 cycles (about 2%
  of 800 lead-heavy probe seeds took 121 or 122; the plan review's V3 and
  W1). No bench run has such a seed.
* The top's three mutant survivors cannot show at an output in a defined
  mode: the merge's cand_valid without reset (cleared at the first clock
  edge of a functional reset, and in scan mode only seen after leaving scan
  mode without a reset, which the specification does not define), a BIST
  cycle-counter bit above any run length (a run is 5,133 cycles), and a
  stereo bypass term that no reachable state uses.
* The top's own logic is about 3.3 times the requirements' first estimate of
  14,000 cells (46,026 at synthesis), within the corrected ceiling of
  84,000.

Release bars
------------

``signoff run --release`` then ran on each level on the same build folder,
each into an output folder of its own, with the figures just recorded::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS htf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS naivasha_htf: 31 passed; not applicable: frozen, rebuilt, faults

``make ci`` passed in a clean clone of the records commit c04ce8c with an
empty HOME as well (9 steps, 494 seconds).
