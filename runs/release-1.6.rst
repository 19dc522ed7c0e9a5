Release 1.6 (release-1.6)
=========================

Release 1.6 gives both levels spare cells, so that a change of function
found after tape-out can be made in the metal layers alone, and makes the
released database come back bit for bit from its commit. The function, the
RTL and the bench are unchanged from release 1.5. The plan is in the
specification's section Spare cells and metal-only changes, and the
figures of each level's sites are in its floorplan section.

The run
-------

Release 1.6 is commit 6a9ff68, whose scripts are those of e5c265a, since
6a9ff68 adds only the hashes of the levels. It was built in a
clean clone with an empty build folder by one run, 77 min 27 s::

    git clone <repository> naivasha-htf && cd naivasha-htf
    make signoff SIGNOFF_FLAGS=--record THREADS=8

``make handoff`` then ran on the clean checkout with runs/signoff.csv set
aside (24 views, the manifest naming 6a9ff68), ``make pictures`` drew doc/layout.png and doc/partition.png, and
each level ran under the release bars with an output folder of its own::

    signoff run signoff/htf_part.toml --release --out build/signoff/release_part
    signoff run signoff/naivasha_htf.toml --release --out build/signoff/release_top

The verdict lines of the run and then of the two runs under the release bars,
whose record check compared 20 figures of the partition and 22 of the top
with runs/signoff.csv:

.. code-block:: text

    SIGNOFF PASS htf_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS naivasha_htf: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff: PASS at every level
    SIGNOFF PASS htf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS naivasha_htf: 31 passed; not applicable: frozen, rebuilt, faults

Every own check of ``make signoff`` passed, the new ones among them: the
spare report of each level, the routed top's floorplan and scan check and
both levels' comparison with the release hashes ("partition: all 11 files
equal release 1.6's", "top: all 7 files equal release 1.6's").

Targets
-------

By sign-off's figures and the project's scripts in that run:

======================================= ======================= ======================= ===================
Figure                                  Release 1.5             Release 1.6             Target
======================================= ======================= ======================= ===================
Setup / hold, partition                 +0.534 / +0.147 ns      +0.363 / +0.145 ns      at least +0.10 /
                                                                                        +0.05 ns
Setup / hold, top                       +0.219 / +0.106 ns      +0.273 / +0.098 ns      at least +0.10 /
                                                                                        +0.05 ns
Setup / hold, flat                      +0.218 / +0.080 ns      +0.274 / +0.066 ns      at least +0.10 /
                                                                                        +0.05 ns
power_mw (workload)                     86.90 mW                90.18 mW                at most 95.0 mW
Spare cell area, partition              none                    4,550.5 um2, 1.66%      1% to 2%
Spare cell area, top                    none                    18,202.1 um2, 1.41%     1% to 2%
Spare reach, partition                  none                    farthest cell 272.5 um  350 um
Spare reach, top                        none                    farthest cell 280.4 um  350 um
Partition utilization, spares counted   52.1%                   52.88%                  51% to 53%
Exact rebuild                           partition equal by hash both levels, 18 files   both levels, two
                                                                equal in three builds   clean builds
======================================= ======================= ======================= ===================

Every target is met. The top's cell area, whose release 1.5 target of
1,230,000 um2 stays pending, is 1,294,148 um2 with the spares and 1,275,946
um2 without them (release 1.5: 1,263,022 um2). Its synthesis netlist grew
from 60,046 to 60,132 cells, because the partition's timing views changed
with its layout.

Spare sites
-----------

=================== ========== ===============
Figure              htf_part   naivasha_htf
=================== ========== ===============
Sites               11         44
Cells               319        1,276
Area                4,550.5    18,202.1 um2
Share of the level  1.66%      1.41%
Farthest cell       272.5 um   280.4 um
Leakage (typical)   0.055 uW   0.219 uW
=================== ========== ===============

Each site holds 2 scan flops, 2 multiplexers, one each of NAND2, NAND3,
NOR2, NOR3, AND2, AND3, OR2, OR3, AOI21, OAI21, XOR2 and XNOR2, 2
inverters of size 1 and one of size 4, buffers of size 2 and 4, a clock gate
and 7 ties, 29 cells of 413.7 um2. ``make spares-part`` and ``make
spares-top`` list every site with its place and spread in
build/checks/spares_*.rpt. In the partition, the three lanes' control got a
site each and 8 sites cover the rest. The report and the march engine got
none of their own, because fewer than ten of their cells lie within a
quarter of the reach of their middle, and the cover reaches them. At the top
14 sites stand where the control logic sits and 30 cover the rest.

The spares cost little power: their leakage is 0.219 uW at the top and
0.055 uW in each partition at the typical corner, and they never switch.
Their cost in timing cannot be told apart from the layout's own spread. The
sites move the cells around them by legalization, and the partition's tree
builder then clustered the flops into 576 clock buffers, where release 1.5
had 442, which costs the partition about 0.5 mW (15.40 against 14.85 mW)
and, with four partitions, most of the top's rise to 90.18 mW. The
partition gives slack beyond the target back for area since this release,
which left it at +0.363 ns of setup.

Trials
------

Each level was first judged at placement and on its routed trial layout.
The first trial showed two faults of the spare flow: the top's tree script
took every clock gate for a register gate and stopped on a spare gate
without an output net, and the ties' nets carried the names of their ties,
which a Verilog netlist cannot hold, so sign-off's netlist reader failed.
The ties' nets became ``spare_<site>_low_<n>``. In the next trial three cells
of one top site had moved 150 um off their site in the repairs after
placement, and the report failed the site, so the spares are now held in
place once legalized. The trial of commit 07739a7's scripts (spares-trial) then passed
sign-off at the partition (30 checks) and at the top all but the record
check, which compared the layout with release 1.5's figures (cell area
1,303,313 against 1,263,022 um2), in a run without ``--record``.

The first run
-------------

The first release run (release-1.6a), of commit 600c4fb, passed sign-off at both levels but
failed the own check of the routed partition's utilization::

    partition utilization
      core 775.2 x 1088.6 um, 843914 um2; cells 275283 um2, macros 172562 um2
      MISS  utilization with cells x 1.00 53.07%, within 51% to 53%

Its partition had 4,550.5 um2 of spares, but the tree builder had made 640
clock buffers (fanout mostly 3 to 5, where the trial before had 438 of
fanout 6 and 7) and the setup repair after the tree 252 buffers (132 in the
trial), about 3,000 um2 more than in release 1.5. The partition closed with
+0.564 ns of setup, so it now gives slack beyond the target back for area
during its repairs, as the top has done since release 1.5 (commit e5c265a).
That routed it at 52.88%.

Exact rebuild
-------------

The top already came back bit for bit before this release: a clean build of
release 1.5's records commit 46bcb7c at THREADS=8 gave the same synthesis
netlist, DEFs of every stage, final netlist, SPEF at three corners and GDS
as the release 1.5 run's build. No cause of difference had to be removed.
The GDS records its writing date and each SPEF has a DATE line, so the GDS
is hashed with its dates zeroed (scripts/gds_hash.py) and the SPEF files
without that line, as the partition's comparison has done since release
1.2. The design's stages run at pinned thread counts (8 at the partition and
from the top's tree on, 4 for the top's earlier stages), and a rebuild at
other thread counts is not expected to match.

The hashes in runs/release-1.6-partition.sha256 and
runs/release-1.6-top.sha256 come from a clean build of e5c265a. The same 18
files came back equal in an incremental build of the same scripts and in the
release run's clean build (``make check-part-release`` and ``make
check-top-release``). The partition's reference moved from release 1.2's
hashes to release 1.6's because its layout now holds spare sites and gives
slack back for area.

Findings from release 1.5
-------------------------

============================================== ===============================================
Finding                                        What changed
============================================== ===============================================
34 unread input bits buffered                  the repair that buffers the ports again passes
                                               over inputs without a load; the final DEF has
                                               no buffer on any of them
each part_id bit tied twice                    a tied partition input's net is kept once its
                                               diode is added, so the setup repair gives the
                                               pin no second tie; each of the 8 nets now has
                                               one tie, the pin and the diode
records with one machine's folders             runs/release-1.5.rst now writes its commands
                                               with build/, $PDK_ROOT and $FLOW_HOME
strip share without a committed script         the routed top's floorplan check prints it:
                                               strip rows 2,151,169 um2 hold 55.2% of their area in cells, 54.5% without the spares; band rows 28.7%
a document checker installed into the tools'   removed from that Python (pip uninstall
Python                                         docutils); the project imports no such package
============================================== ===============================================

The floorplan check printed 54.0% and 27.6% on release 1.5's final layout,
the figures that the specification had quoted.

Bench
-----

Every bench run of both levels printed the same FIGURE lines as in release
1.5 (a diff of the FIGURE lines of each run's log in
build/signoff/LEVEL/bench/ of the two release builds):

=============== ==========================================================
Run             FIGURE lines, release 1.5 and 1.6
=============== ==========================================================
workload        vote_rate_pct 100, seed_interval_cycles 54,
                workload_hit_rate_pct 46, seed_cycles 113
bist            bist_cycles 5254, seed_cycles 113
cases           wide_region_seed_cycles 118, seed_cycles 118
review          seed_cycles 120
slots           seed_cycles 97
backpressure,   seed_cycles 113
registers,
resets and both
bist_fault runs
both random     none
runs
=============== ==========================================================

The top's 12 runs and the partition's 12 give these lines alike, since both
configurations run the one bench.

Not run or open
---------------

* No metal-only change was made on the released database: the use of a
  site stands only as the specification's procedure, and no sign-off
  configuration with a ``[frozen]`` table was run.
* The spare report reads the DEF, which carries no dont_touch marks, so the
  combinational spares' dont_touch is set by the flow and not checked there.
* The partition's clock tree came out with 576 buffers where release 1.5
  had 442, a change the spare sites set off without a cause that was traced
  further; it costs about 0.5 mW a partition.
* The top's cell area target of release 1.5 stays pending (signoff/pending).
