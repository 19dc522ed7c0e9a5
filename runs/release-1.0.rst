release-1.0: make signoff and make handoff from a clean checkout
================================================================

Commit a6bd842 was checked out into a new worktree with an empty build
folder, and ``make signoff SIGNOFF_FLAGS=--record`` then ``make handoff`` ran
there from 01:08 to 01:57 UTC: 45 minutes 32 seconds for make signoff (the
top's DRC deck took 35 of them) and 18 seconds for make handoff.

Verdicts
--------

::

  SIGNOFF PASS htf_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN naivasha_htf (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
  OPEN  mutants      1 of 2 items passed, 613 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)

The record check was not compared in this run, which wrote both levels'
figures into runs/signoff.csv; they were committed from it. make signoff
ends with "FAIL in: top sign-off", since only SIGNOFF PASS counts as a pass
there. Because the top is not signed off, ``signoff run --release`` was run
on the partition alone (below), and not on the top.

Sign-off figures
----------------

================================= ============== ==============
Figure                            htf_part       naivasha_htf
================================= ============== ==============
Synthesis cells                   13,878         41,485
Logic cells, buffers aside        13,099         39,743
Placed cells                      16,404         51,239
Registers                         2,084          6,403
Die area (um2)                    860,298        6,624,800
Utilization                       52.1%          71.0%
Setup slack, all modes (ns)       +0.534         +0.637
Hold slack, all modes (ns)        +0.147         +0.032
Power (mW)                        14.85          95.90
IR drop                           0.028%         0.182%
Lines / branches covered          98.4% / 98.3%  99.2% / 98.5%
Mutants, all / control            26/30, 19/20   25/30, 20/20
DRC markers, router violations    0, 0           0, 0
seed_cycles                       114            114
wide_region_seed_cycles           116            116
vote_rate_pct                     100            100
bist_cycles (pins)                5,254          5,254
================================= ============== ==============

The top's hold slack of +0.032 ns is in shift at the fast corner; in func
and mbist it is +0.116 ns. Gate-level simulation passed every run on both
netlists from three random starts and from all ones, among them a BIST fault
in each macro kind: lane macro 11 (u_part2, lane 1, address 77), stereo
histogram 3 (port B, address 200) and hit-buffer X bank 0 (address 300),
each read back over APB as BIST_RESULT_m with bist_fail high, and a clean
run of 5,133 cycles by BIST_CYCLES.

The project's own checks
------------------------

All passed in the same run.

================================= ============================================
Check                             Result
================================= ============================================
Scan shift, partition             4 chains of 521 flops, every bit after
                                  exactly 521 shifts
Scan shift, top (final netlists)  16 chains, 13 of 921 and 3 of 922 flops
Unknown values after reset        none on the control outputs, RTL and
                                  netlists
Timing on the extracted layout,   setup +0.534 ns, hold +0.147 ns in every
partition                         mode and corner
Timing on the extracted layout,   setup +0.637 ns (func), hold +0.116 ns
top                               (func), +0.032 ns (shift, fast)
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
func  fast  +0.074   hold, u_out_queue.head_high[46] to output cand_data[54]
mbist slow  +0.526   as func
mbist fast  +0.074   as func
shift slow  +8.047   setup, scan_en to a lane slot register in u_part2
shift fast  +0.032   hold, u_bist_ctrl's bank enable hold flop to a gated
                     geometry register (scan path)
===== ===== ======== ============================================================

Hand-off
--------

make handoff wrote 24 views and build/handoff/MANIFEST.tsv: the GDS of the
top with everything merged (89.1 MB) and of the partition (21.8 MB), the
LEF abstracts of both levels, Liberty views of both levels at slow, typical
and fast, SPEF of both levels at the three corners, plain SDC of both
levels in func, mbist and shift, the flat netlist and the pin table (checked
against the specification's order). The manifest marks the commit as
"a6bd842+dirty": the tree differed from the commit only in runs/signoff.csv,
which --record wrote, and in the pictures that make pictures wrote during
the run.

Release bars on the partition
-----------------------------

``signoff run signoff/htf_part.toml --release`` then ran on the same build
folder, with the figures just recorded::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS htf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

Open items
----------

* Top mutants, 25 of 30 against 26 (signoff/pending): the peek's region test
  stuck true changes only which word a free read cycle fetches; four older
  survivors cannot show at an output. A bench case that bounded the bank
  reads of a seed with a window nine regions wide was tried after the
  release and dropped: the design reads the bank in every stream cycle (42
  reads for 23 words of read range), so the read count cannot tell the
  mutant apart, and the specification states no exact latency to test
  against.
* The S3 event has no stereo hits; a seed of its layout with 24 stereo reads
  was not run and could take about 132 cycles, and long leads in the first
  layer can also exceed 120 cycles (doc/design_review.rst, T3).
* The top's own logic is about three times the requirements' estimate.
