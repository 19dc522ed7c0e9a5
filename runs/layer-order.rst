layer-order: the stream's layer order, the sixth answer to requirement 1
========================================================================

Release 1.3 left requirement 1 open for seeds with several short layers
and one long one: in address order every word of the short layers' read
ranges had to be read before the long layer's first launch, and
2, 2, 2, 2, 2, 38 took 128 cycles. The sixth answer keeps the sampled index
and the early reads and changes the order in which the stream covers the x
layers: layer 0 first, then the others by read-range length, longest first.
The free read cycles of a long layer's two-hit words then let the scout
find the shorter layers ahead, and the scout reads one word past a layer's
first window hit to note where the layer ends, so that a short layer costs
no read beyond its window words.

Commits
-------

========= ============================================================
Commit    Change
========= ============================================================
1943abd   layer order and the scout's end notes; the model votes in the
          same order
39a925e   the hold ECO pads a load of the kept scan enable network too
012923a   the scout's reads go ahead of peeks (review finding Y1)
a2b4b90   assertion that the early reads always find the bank free
74847d1   bench: W cases held to this design's figures, layouts with the
          window hits at the top of each window
6b749bb   bench: every W case held to its worst, the 120-cycle layouts
a963428   specification and the sixth design review (Y1 to Y8)
8655061   bench: a slot case that kills a mutant of the slots' adjacency
360a73a   bench: a W2 case that kills a mutant of the scout's end notes
3fa19d0   bench: W2 case names that Verilator forms like the simulator
8d9f54a   the hold ECO pads an output port ahead of its driver
ea2f500   clock tree: every clock driver within the fanout limit
462d3bb   route: antenna repair after the detailed route, on port nets too
bdd056c   hold ECO: the load repair's new buffers start at size 4
========= ============================================================

Bench figures
-------------

Worst seed of each case of the review run (cycles, accept to record out),
in the bench of release 1.3 and on this design at commit 6b749bb. Both runs
are the simulator's, with the bench's own timing of every seed with 48
x-window hits.

================================ ============ ===========
Case                             Release 1.3  6b749bb
================================ ============ ===========
V3, full banks                   113          113
W1 (900 seeds)                   118          117
W2 2, 2, 2, 2, 2, 38             128          117
W2 1, 1, 1, 1, 1, 43             128          116
W2 1, 1, 1, 1, 22, 22            126          118
W2 3, 3, 3, 3, 3, 33             123          117
W2 0, 0, 0, 0, 0, 48             123          115
W2 4, 4, 4, 4, 16, 16            121          116
W2 1, 15, 1, 15, 1, 15           118          116
W3 drawn                         120          119
W2 2, 10, 6, 6, 18, 6            not held     120
W2 2, 6, 18, 6, 6, 10            not held     120
Review run, worst seed           128          120
Cases run (S3 and sweep)         118          118
Workload                         113          113
================================ ============ ===========

The "top" variants of the W2 and W3 cases, with each layer's window hits in
the 2,048-unit region of its window's upper edge, took up to 127 cycles on
commit 1943abd, where peeks took the free cycles before the scout could use
them. Since commit 012923a they take 113 to 120. All 12 bench runs pass at
6b749bb, and the hit-to-vote latency test passes on the RTL (20,013 window
hits, worst 10 edges).

Searches
--------

Two searches with probe copies of the bench, by a verification engineer with
no part in the RTL, drew seed layouts on the RTL and checked every record
against the model:

* On commit 1943abd, about 629,000 records: the worst seeds, 127 cycles,
  had the window hits at the top of each window. This led to commit 012923a.
* On commit a2b4b90, about 708,000 seeds over random and structured splits,
  hits at the bottom, top or spread in each window, zero to four hits read
  below and up to three above, seeds alone and two to four back to back,
  and x thresholds 1 to 4, with 16 hill climbs from the 2,792 layouts that
  reached 120: no seed above 120, and more than 13,000 climbing steps at
  120. No record mismatch and no assertion failure. The slowest seeds have
  a layer 0 of one or two window hits with hits read around them.

A third probe built 96,000 back-to-back pairs in which the first seed's
last layer was entered by a read made a cycle ahead of the layer change,
the case of review finding Y2. The least margin between one seed's last hit
and the next seed's start beat was five cycles, the bound, in 233 of the
3,008 pairs entered that way; a copy that admits with five halves left
showed a margin of four and failed the assertion at the start beat.

The worst seed of 120 cycles leaves no cycle to spare. The figures are
measured; no proof bounds every layout.

Layout trial
------------

Commit 39a925e (the RTL of 1943abd) went through the top's flow on the
released floorplan with the partition's files of release 1.3: synthesis
67,590 cells against 63,848, 82,646 cells after the clock tree, setup at
the slow corner +0.101 ns after the route's repair, and on the extracted
layout +0.146 ns setup and +0.107 ns hold in func, +0.090 ns hold in shift.
One scan enable pin of a stereo flop came within the hold ECO's margin in
shift, and the ECO stopped on the kept scan enable net, hence commit
39a925e. A trial sign-off of that layout without DRC passed every check it
ran but two: the goal check, which found bench_max_seed_cycles met and asked
for its pending row to be removed, and the levels check, which found the
partition's report older than the changed stream.

The final RTL's layout needed four more changes to the layout scripts,
found by a first clean ``make signoff`` of commit 8d9f54a that was stopped
in the top's sign-off: five candidate outputs came within the hold ECO's
margin in shift, and the ECO looked them up as pins (8d9f54a); a tap of the
clock trunk drove 11 branches against the fanout limit of 8 (ea2f500); five
seed_data wires broke the antenna rule on Metal5 after the detailed route,
on port nets that the repair passed over (462d3bb); and a size 1 buffer that
the ECO's load repair added drove 306.5 fF against 300 at the slow corner
(bdd056c). A partial sign-off of the layout with all four passed antenna,
electrical, slack, corners, clocks, parasitics, placement and routing. The
release run (runs/release-1.4.rst) gives the figures of the final design.
