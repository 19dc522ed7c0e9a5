Own checks and their planted faults (own-checks)
================================================

The project's own checks were run on the design and then on a copy with one
deliberate fault each. Every fault patch in ``tests/cases/faults/`` begins with
the words "deliberate test bug". Each check passed on the design and failed,
with the message below, on its fault.

=============================== ============================ ==============================================
Fault                           Check                        Message
=============================== ============================ ==============================================
sdc_unmatched                   make gplace-part             the constraints hold warnings
unconstrained_outputs           make gplace-part             untimed or unclocked endpoints
overlapping_macros              make gplace-part             illegal macro placement
open_array_supply               make gplace-part             unconnected supply pins
scan_enable_swapped             make equiv-gplace-part       equivalence after global placement: failed
rotated_macro                   make check-floorplan-part    MISS for each lane macro in MY
pin_north                       make check-floorplan-part    1 off the south edge bc_valid
unbalanced_scan                 make check-floorplan-part    segments differ by 10 flops
small_core                      make check-floorplan-part    utilization 56.2%
signal_layers                   make check-floorplan-part    signal routing up to level 6
part_supply_layer               make check-floorplan-part    supply grid on TopMetal2, up to TopMetal1
wide_channel                    make check-floorplan-top     60.00 um wide, at most 40 um
open_channels                   make check-floorplan-top     holds 25 cells
bank_pins_south                 make check-floorplan-top     pins facing south
hits_msb_first                  make check-floorplan-top     31 bus pins out of order
scan_wrong_partition            make check-floorplan-top     chain 0 through u_part3
apb_south                       make check-floorplan-top     1 off the west edge pclk
scan_segment_short              make scan-sim-part           pattern arrived after 520 shifts
scan_enable_low                 make scan-sim-top            chain 7, 64 of 64 bits wrong
xcheck_pslverr_unreset          make xcheck                  22 unknown values seen
flat_clock_4ns                  make flat-timing             slow setup -4.233 ns
=============================== ============================ ==============================================

The TopMetal2 spacing check failed on a copy of the top's GDS with an 8 by
120 um line 3 um from a strap, and passed on one whose added line ran only
40 um beside it. Flat timing and the netlist writer also fail on a missing
input database. The loop that applied the patches is not part of the
project. On the design, the checks gave:

* partition: utilization 47.8% at placement, four scan segments of 521
  flops, every pin on the south edge, lane macros R0 in one column;
* top: channels of 39.84 um under placement blockages, banks facing north,
  bus pins in order, 16 chains of 903 or 904 flops through the right
  partition segments;
* four-state run: no unknown control output after reset on the RTL and the
  synthesized netlists;
* flat timing on the routed levels, in func, mbist and shift: worst setup
  +0.462 ns at slow and worst hold +0.069 ns at fast. Its parasitics come
  from the kit's extraction rules for one corner and without via
  resistance, so they are simpler than sign-off's.

Hit-to-vote latency
-------------------

``make latency`` checks the hit path of the specification (section
Pipeline) in every bench run that the design's file lists. ``latency-rtl``
runs it on the RTL and ``latency-netlist`` on the final netlists of both
levels. Probes are bound to the hits-in bus at the top's ports, to the pins
of the X bank and of the twelve lane macros and to the partition inputs, and
they reach nothing else in the design. Each window hit taken by a partition
gets the bin of each of its lanes, computed from the parameter bus and the
start beats as the partition computes it. Every vote write on a lane's port A
is matched to the oldest waiting hit of that lane with the written bin. A hit
must get exactly one vote in every lane where its bin is 0 to 255, at most 10
edges after the X-bank read that it was launched from. A run fails on a late,
missing or unmatched vote, on a run without window hits, on a bank write that
no hit taken from the bus explains, and when a probe finds no bus, bank,
partition or lane macro.

The test finds a hit's read from its x and its layer. Every X-bank write is
paired with the hit that the bus gave two edges before it, so the test knows
the layer of each half in the bank. The window hits of a word leave in half
order, so a hit that follows a hit of its own layer from the even half of a
read, with no start beat between, comes from that read's odd half when the
odd half holds its x in that layer. Any other hit is timed from the last read
at least three edges before its partition input that holds its x in a half
of its layer. Scout and peek reads run ahead of the stream and a dropped read
is made again, so that read is the one launched.

Up to release 1.4 the test took the last read of any word holding the hit's
x. The bench puts equal x values in several layers, and when a word of
another layer that held the x was read one edge after a held hit's own word,
the hit was timed from that later read. It was measured one edge short, so
the test gave it an edge of slack. On the locked bench (commit 0f76c76) both
versions passed all twelve RTL runs:

============================================== ===================== =====================
Figure                                         Last read holding x   Read launched from
============================================== ===================== =====================
Window hits                                    203,589               203,589
Lane votes                                     2,028,177             2,028,177
Hits at 10 edges from read to vote             89,810                93,406
Lane votes at 9 and at 10 edges                1,114,237 and 913,940 1,084,182 and 943,995
Worst edges from read to vote                  10                    10
Hits measured one edge short                   3,596                 0
============================================== ===================== =====================

A probe of the RTL stream, outside the project, gave the read whose data each
hit was launched from. The new rule found that read for every hit of the
twelve runs, and the old one for all but the 3,596 held hits above, none of
them measured long. The release 1.4 record counts 202,965 hits and 2,027,553
votes, which the old test gives again with the bench of commit bdd056c. The
bench commits after it (slot cases 37 to 41) add the other 624 hits, 480 in
the slots run and 144 in the cases run. The RTL runs take 36 s. The netlist
runs use the same testbench and were not run for this change, because its
build held no final netlists.

A copy of the stream, which was not kept, made a held window hit wait one
more cycle when the word read one edge after its own held the same x, no
window hit stood in the data register and no stream read was in flight. The
last two conditions put the late hit in a free broadcast cycle, so no other
hit moved. The bench and the old test passed all twelve runs on it. The new
test failed the cases and slots runs, with 12 and 83 late votes::

   latency: hit x 3354 of x layer 2 (partition input at edge 2680), lane 4 (u_part1 g_lane[1]):
     vote to bin 255 written at edge 2686, 11 edges after the X-bank read of word 10 at edge 2675, limit 10
   latency: FAIL, 20517 window hits, 20517 lane votes matched of 20517 expected, ... worst 11 edges
     from X-bank read to vote write (limit 10), 83 violations
   latency_rtl: FAIL in bench runs 10 12 of 12

Two wider copies, also not kept, failed every run of the new test: one that
let every held hit wait a cycle whenever that moved no other hit (the old
test failed it too, with the same 498 late votes in the workload run), and
one with a register more on the broadcast and the parameter bus (16,063 late
votes in the workload run).

Scan enable tree and the top's equivalence
------------------------------------------

``make scan-enable-top`` reads the extracted top in shift at each corner
and fails where a net of the scan enable tree breaks a limit of slew, load
or fanout, where the top's flops or gates are not timed from the port, and
where setup or hold from the port is negative. On the layout of commit
a42f777 in a trial build it passed at both corners, and with a copy of the
constraints that gives scan_en a budget of 45 ns against the shift clock's
40 ns it failed::

   scan_en: shift slow gate setup slack -12.492 ns, arrival 53.449 ns, at u_hit_buffer.u_x_samples.g_sample[57].u_clock_gate.u_cell/SCE
   scan_en: shift slow FAIL

The copy of the constraints was not kept. ``make equiv-top``, the top's
synthesis netlist proved against the RTL, failed on a netlist copy with one
gate of the sampled index's compares changed (runs/top-equivalence.rst).

Assertions and the partition comparison
---------------------------------------

Two assertions in the top's RTL back timing and admission rules that
sign-off does not prove. The one beside the stream checks that a start beat
follows the last hit of the seed before by five cycles or more; a copy of
the stream that admits the next seed with nine halves left instead of four
failed it in the workload run, with record mismatches after it. The one in
the top checks that no seed is in its first eight cycles during a hit load
or in the two cycles after one, which the sampled index's two-cycle paths
need; a copy of the sequencer that admits seeds while hits load failed it in
the workload run. Neither copy was kept.

A third assertion, added with the stream's layer order (commit a2b4b90),
checks that the stream ahead never takes the X bank from layer 0's early
reads, on which the latency figures count. It held in all twelve bench runs
and in the searches of runs/layer-order.rst, and a copy of the stream that
admits the next seed with twelve halves left failed it in the workload run,
with record mismatches after it. The copy was not kept.

Until release 1.6, ``make check-part-release`` compared the partition's
rebuilt files with release 1.2's hashes (runs/release-1.2-partition.sha256). It passed on a
copy of release 1.2's build and on release 1.3's, and failed when one
reference line was changed. scripts/gds_hash.py, which hashes a GDS with
its dates zeroed, gave the same hash for three builds of release 1.2's
partition, another for a copy with one coordinate changed, and failed on a
truncated file.

Spare sites and the release hashes
----------------------------------

``make spares-part`` and ``make spares-top`` run scripts/report_spares.tcl
on each level's final DEF. On a trial build of the scripts that commit
07739a7 holds it passed at both levels: the partition held 11 complete sites, 4,550.5 um2 or 1.68% of its
standard cells, with the farthest cell 271.6 um from a complete site, and
the top 44, 18,202.1 um2 or 1.40%, with 281.2 um, against a reach of 350 um.
The report was then run on copies of the partition's final DEF, each
written by an OpenROAD session that read the DEF, planted one fault and
wrote it again:

=============================================== ==========================================================
Fault in the copy                               Message
=============================================== ==========================================================
``spare_3_nand2_0`` taken out                   site 3 incomplete: 0 of 1 nand2
input A of ``spare_3_xor_0`` disconnected       site 3 incomplete: spare_3_xor_0/A floats
sites 0, 2 and 9 taken out                      farthest cell 588.2 um from a complete site, a cell lies
                                                beyond the reach
a DEF that does not exist                       missing input
=============================================== ==========================================================

Each of these exited 1 with ``spares: htf_part FAIL``. Taking out site 5
alone left every cell within 271.1 um of another site, and the report
passed, as it should. The session that planted the faults is not part of
the project.

``make check-part-release`` and ``make check-top-release`` compare the
rebuilt files of each level with release 1.6's hashes in runs/ (11 files of
the partition, 7 of the top: synthesis netlist, final DEF, final netlist,
SPEF at three corners and GDS). Both passed on the trial build above
against the hashes of a clean build of commit 437aff5, and the top's
failed, naming the synthesis netlist, when the first digit of its hash in
a copy of the reference was changed. The reference was written again from
a build of commit e57d52b's scripts after the greedy cover was changed to keep
sites apart, which moved one partition site and gave the top 47 sites,
and once more from a clean build of commit e5c265a, whose partition gives
slack back for area. An incremental build of the same scripts gave the same
18 hashes.

ECO 1
-----

The checks that ECO 1 brought were run on the ECO's layout of commit
824df54's scripts and on copies with one fault each. Every bad case exited
1 with a FAIL line.

============================================ ===================================== ==========================================================
Check                                        Input                                 Result
============================================ ===================================== ==========================================================
mask list (scripts/mask_list.py)             release 1.6's top GDS against itself  PASS, no layer differs
\                                            against a copy with one Metal3 box    PASS, Metal3 listed
\                                            against a copy with one GatPoly or    FAIL, the layer named as outside Metal1 to Metal5 and
                                             TopMetal1 box                         Via1 to Via4
\                                            against a copy with one NAND2 moved   FAIL, its base layers (Activ, GatPoly, Cont, pSD, NWell)
                                             by one site                           listed
\                                            a file that does not exist            FAIL, missing file
\                                            the ECO's GDS                         PASS, 9 layers differ: Metal1 to Metal5 and Via1 to Via4
spare marks (scripts/check_dont_touch.tcl)   release 1.6's final databases         PASS, 220 spare cells and 77 tie nets (partition), 880 and
                                                                                   308 (top)
\                                            the top with the mark of              FAIL, the cell named
                                             ``spare_7_nand2_0`` cleared
\                                            the top with the mark of the tie net  FAIL, the net named
                                             ``spare_12_low_3`` cleared
\                                            a database that does not exist        FAIL, missing database
spare report with used cells                 the ECO's DEF with its 17 used cells  PASS, 41 complete sites, 3 used, farthest cell 329.2 um
\                                            the list without site 4's cells       FAIL, site 4 incomplete
\                                            no list                               FAIL, sites 4, 13 and 42 incomplete
\                                            a list that does not exist            FAIL, missing input
floorplan and scan check with used           the ECO's database with the list      PASS, 9,131 of 9,131 top scan flops on a chain
spares
\                                            the same database without the list    FAIL, 9,131 of 9,129 top scan flops on a chain and 2 spare
                                                                                   flops off a tie
paths through changed nets                   the ECO's 49 changed nets             PASS in every mode and corner
(scripts/report_through.tcl)
\                                            a list with a net that is missing     FAIL, the net named
worst paths (scripts/worst_paths.py)         a report that does not exist, or a    FAIL
                                             file with no path
bench figures (scripts/compare_figures.py)   release 1.6's bench logs against the  PASS, 12 runs, 15 FIGURE lines
                                             ECO's
\                                            a copy with the workload's            FAIL, both lines shown
                                             seed_cycles changed from 113 to 114
============================================ ===================================== ==========================================================

The tie cells themselves carry no dont_touch mark in either level, since
the flow marks the tie nets and the combinational spares (specification,
Spare cells and metal-only changes), so the mark check judges each tie by
the net that it drives. The bad copies were written by scratch sessions
that are not part of the project.

Speed grade
-----------

The checks that the 125 MHz grade brought, run on the build of commit
39c536e (the partition and top routed at 8.000 ns) unless the input says
otherwise:

============================================ ===================================== ==========================================================
Check                                        Input                                 Result
============================================ ===================================== ==========================================================
spare marks, tie cells judged by their own   the rebuilt partition (ties marked    PASS, 270 spare cells and 70 tie nets marked
mark (scripts/check_dont_touch.tcl)          by the flow since 3fddd30)
\                                            the partition routed before that      FAIL, 70 spare cells unmarked (every tie)
                                             change
\                                            the rebuilt partition with the mark   FAIL, spare cell spare_8_tie_3 is not marked
                                             of ``spare_8_tie_3`` cleared
clock plan (make clock-plan)                 the build of 39c536e                  PASS, every partition macro 0.33 ns or more ahead at the
                                                                                   slow corner
\                                            release 1.6's partition and top       FAIL, slow lead -0.007 ns, less than 0.2 ns
                                             (no planned lead; release 1.7 kept
                                             its partition)
failing endpoints                            release 1.7's partition at 8.695 ns   0 failing, worst setup +0.363 ns, equal to the release log
(scripts/endpoint_slack.tcl, make
path-classes)
\                                            release 1.7's partition at 7.000 ns   853 failing endpoints listed (59 at 8.000 ns)
\                                            a missing DEF, Liberty file or SPEF   FAIL, each missing input named
\                                            every session of the before run       listing equal to the timer's own violation count and TNS
equivalence against an earlier commit's      the neighbour check of 39c536e        PASS (exit 0, 8 s)
RTL (make equiv-part-before)                 against a934356's RTL
top synthesis against another synthesis      release 1.7's patched synthesis       PASS (exit 0, 1 min 44 s on four threads)
(make equiv-top-netlist)                     (commit c53a831) against the folded
                                             sources' synthesis
\                                            release 1.6's synthesis, without      FAIL, no answer (exit 2) after 639 s, no relation found
                                             ECO 1
lane clamp mutant proof (make clamp-proof)   the drawn mutant and the observable   PASS; the observable copy differs (exit 1) and the target
                                             bound 2^16 - 1 (runs/clamp-proof.rst) fails when its line moves or a proof is undecided
============================================ ===================================== ==========================================================

The release 1.7 partition that the before listing timed was overwritten
at 11:16 on 2026-12-27 in the build cache, after the listing, by a make
call that pointed the partition's build folder at it and so rebuilt it
with the speed grade's scripts; the clock plan's bad input therefore takes
release 1.6's partition, which release 1.7 kept (equal by hash). Two fault
patches of the table at the top (``small_core`` and
``xcheck_pslverr_unreset``) no longer apply to the current files and were
not run again.
