Release 1.7 (release-1.7)
=========================

Release 1.7 is release 1.6 with ECO 1, a change of function in the top made
in the metal layers of release 1.6's final database. STATUS gains two sticky
bits, [5] X_OVERFLOW and [6] UV_OVERFLOW, set in the cycle in which a record
with its overflow flag is delivered (interface, APB registers). The plan is
in the specification's section ECO 1 and the review's cases R15 to R17 in
the design review. Release 1.6's RTL, bench and flow are unchanged, so make
rebuilds release 1.6 as before, and both levels still equal release 1.6's
hashes. The partition is release 1.6's.

The run
-------

Release 1.7 is commit c53a831. It was built in a clean clone with an empty
build folder by one run, 139 min 34 s::

    git clone <repository> naivasha-htf && cd naivasha-htf
    make signoff SIGNOFF_FLAGS=--record THREADS=8

Every step of that run passed but one, the ECO's sign-off, which the
kernel's out-of-memory killer stopped after 590 s. Beside it ran the
released top under the release bars and an early start of the ECO's run
under the release bars, three sign-off runs on 47 GB, and the kernel killed
a process of the ECO's sign-off; it had passed its first 11 checks. The
early release run was stopped, since no figures of the ECO were on record
yet, and the step's command was run again alone in the same build, whose
files were as the run had left them::

    signoff run signoff/naivasha_htf_eco1.toml --record --out build/signoff/naivasha_htf_eco1

``make handoff`` ran on the clean checkout (25 views, the manifest
naming c53a831), ``make pictures`` drew doc/layout.png and doc/partition.png,
and each configuration ran under the release bars with an output folder of
its own::

    signoff run signoff/htf_part.toml --release --out build/signoff/release_part
    signoff run signoff/naivasha_htf.toml --release --out build/signoff/release_top
    signoff run signoff/naivasha_htf_eco1.toml --release --out build/signoff/release_eco1

The verdict lines of the run, of the ECO's sign-off run alone, and of the
three runs under the release bars:

.. code-block:: text

    SIGNOFF PASS htf_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS naivasha_htf: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff: ECO 1 sign-off FAILED in 590 s
    signoff: FAIL in:
      ECO 1 sign-off
    SIGNOFF PASS naivasha_htf_eco1: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS htf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS naivasha_htf: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF FAIL naivasha_htf_eco1 (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults
    SIGNOFF PASS naivasha_htf_eco1: 32 passed; not applicable: rebuilt, faults

The record checks under the release bars compared 20 figures of the
partition and 22 of the released top with runs/signoff.csv. The ECO's
sign-off alone wrote its 20 figures there. The first run of the ECO under
the release bars was started before those figures existed, passed its other
31 checks and failed the record check ("runs/signoff.csv has no row for
naivasha_htf_eco1"); it was run again once they were written, alone, and
passed with its record check comparing 22 figures.

Every own check of ``make signoff`` passed, the ECO's among them: the ECO's synthesis netlist proved against the patched
RTL, scan shift through all 16 chains of the ECO's final netlist (chains 2
and 4 now 1,092 flops long), the unknown-value check on the patched RTL and
the ECO's netlist, the hit-to-vote latency of every window hit in all 12
runs on the final netlists, timing and flat timing in every mode and
corner, the worst paths through every changed net, the scan enable tree,
the floorplan and scan check, the spare report over the sites left, TM2.bR,
the bench figures against release 1.6's, the mask list, the spare marks of
both levels' final databases and the three comparisons with the release
hashes ("partition: all 11 files equal release 1.6's", "top: all 7 files
equal release 1.6's", "eco1: all 7 files equal release 1.7's").

Targets
-------

By sign-off's figures and the project's scripts in that run:

======================================= ======================= ======================= ===================
Figure                                  Release 1.6             Release 1.7 (ECO 1)     Target
======================================= ======================= ======================= ===================
Setup / hold, top after the ECO         +0.273 / +0.098 ns      +0.260 / +0.098 ns      at least +0.10 /
                                                                                        +0.05 ns
Setup / hold, flat                      +0.274 / +0.066 ns      +0.259 / +0.064 ns      at least +0.10 /
                                                                                        +0.05 ns
cells_added, cells_removed,             none                    0, 0, 0, 0              0 each
cells_moved, cells_resized
nets_rerouted                           none                    49                      at most N = 49
Layers that differ from release 1.6's   none                    Metal1 to Metal5, Via1  Metal1 to Metal5
GDS                                                             to Via4 (9 layers)      and Via1 to Via4
power_mw (workload)                     90.18 mW                90.20 mW                at most 95.0 mW
Bench FIGURE lines, every run           release 1.6             equal in all 12 runs    equal
Spare reach over the sites left         280.4 um                329.2 um (41 sites)     at most 350 um
Scan chains                             16, 1,091 or 1,092      16, 1,091 or 1,092      16, within two
                                        flops                   flops                   flops
Rebuild                                 both levels equal by    both levels equal to    both levels, and
                                        hash                    1.6; ECO equal in two   the ECO in two
                                                                builds                  clean builds
======================================= ======================= ======================= ===================

Every target is met. The partition's figures and those of release 1.6's top
are release 1.6's (setup and hold +0.363 / +0.145 ns and +0.273 / +0.098 ns,
15.40 mW a partition). The ECO's configuration reads the patched RTL's
synthesis netlist, 60,040 cells, while its layout keeps release 1.6's
78,099 standard cells and 1,294,148 um2; release 1.5's target of 1,230,000
um2 for the top's cell area stays pending.

The ECO
-------

``make eco1`` starts from release 1.6's final top database as make rebuilds
it, equal to its hashes, with release 1.6's slow SPEF, and writes its stages
in build/eco1. The edit finds every object by query and prints what it
found (build/eco1/logs/1_edit.log, shortened):

.. code-block:: text

    eco1: STATUS write select: net _042546_, from _093042_/Y (sg13g2_nor2_1)
    eco1: STATUS address not matched: net _038660_, from the 12 address registers alone
    eco1: sites 42 and 4 with 13: 247.0 um of distance, farthest cell 329.2 um from a site left
    eco1: read bit 5: enters at _094720_/D with 5.223 ns of slack
    eco1: read bit 6: enters at _092388_/C with 5.172 ns of slack
    eco1: x: chain 4 between u_bist_ctrl.fail$_DFFE_PP0P_ and u_seed_path.stereo_base\[22\]$_DFF_PP0_
          (positions 209 and 210 of 570), 135.8 um of detour, sharing their clock leaf
    eco1: x: clock leaf clock_plain_134_branch_0_out, 4 loads, driven by clock_plain_134_branch_0/X
    eco1: x: reset leaf clknet_leaf_331_core_reset, 7 loads
    eco1: x: scan_en leaf clknet_leaf_398_scan_en_buffered, 2 loads
    eco1: uv: chain 2 between u_regs.count_value\[0\]\[17\]$_DFFE_PP0P_ and u_regs.count_value\[0\]\[16\]$_DFFE_PP0P_
          (positions 513 and 514 of 570), 414.7 um of detour, sharing their clock leaf
    eco1: uv: clock leaf clock_plain_100_branch_0_out, 4 loads, driven by clock_plain_100_branch_0/X
    eco1: uv: reset leaf clknet_leaf_202_core_reset, 7 loads
    eco1: uv read leg: spare_4_and2_0 passed over, pins X shut in on Metal2
    eco1: 17 spare cells used
    eco1: 49 nets changed, their wires removed

The three old sticky bits share one write select, which the edit finds as
the one net that feeds a NAND2 in front of each of their flops, and the
STATUS address decode is the input of that select's NOR2 whose fan-in holds
the 12 address registers and nothing else. Each new bit's next state is
``delivered | (q & ~(W & wdata))``, as the three old bits' is, and its read
term ``acc_valid & ~acc_write & status_address & q`` enters the read
register's NAND4 on the leg with the most slack, the lane counts' leg, 5.2
ns at the slow corner in func; that leg is low whenever the term is 1,
since a STATUS read has no lane count. Each flop takes the ungated leaf of
its two chain neighbours, so that the shift path from the first neighbour
and to the second has no skew, and the core reset leaf and scan_en leaf
with room nearest its site. No net that a flop joins holds more than eight
loads.

The cells used, by site:

====== ========================================= =========================================
Site   Place (um)                                Cells used
====== ========================================= =========================================
42     685.4, 650.6, beside the write select     NOR2 (read decode), NAND2, AOI21, inverter,
                                                 flop, NAND3, AND2 (X)
4      565.0, 613.2                              NAND2, AOI21, inverter, flop, NAND3, MUX2 (UV)
13     172.3, 65.1, beside the output queue      AND3 and size 4 buffer (X), NAND3 and size 4
                                                 inverter (UV)
====== ========================================= =========================================

The 49 changed nets are the 17 new ones (``eco1_*``), the 13 tie nets that
give up the inputs now in use, the two read legs that the AND2 and the MUX2
take over, the two chain nets that now end at the new flops, and 15 nets
that gain a load: the head register's record bits 3 and 4 (``net12501``,
``net12512``), cand_valid (``net397``), the buffered cand_ready
(``net12362``), the write select (``_042546_``), the address decode
(``_038660_``), copies of acc_valid, acc_write and the write data bits 5 and
6, the two clock leaves, the two reset leaves and the scan_en leaf.

The route runs in a scratch session from the edit's DEF, in which every
other net is made special, with its wires and vias turned into fixed boxes
of the same shape (1,550,371 boxes of 77,113 nets), so that the router can
move none of them. It routed the 49 nets on Metal2 to Metal5 with metal
bridges for antennas, with no violation and no antenna left, and the splice
took only their wires into the edit's DEF. The whole layout then had no
wiring fault, no routing violation and no antenna violation by the router's
own check, and sign-off's ``[frozen]`` check counts 49 rerouted nets, the
changed nets alone.

Sign-off's ``[frozen]`` table compares the ECO's DEF with release 1.6's:

.. code-block:: text

    PASS  frozen       12 of 12 items passed
            pass base_layers: 0 changes
            pass placement: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass ports: 0 changes
            pass clock_tree: 0 changes
            pass layer/TopMetal1: 0 changes
            pass layer/TopVia1: 0 changes
            pass layer/TopMetal2: 0 changes
            pass layer/TopVia2: 0 changes
            pass listed: 0 frozen.except names that match no change
            note: clock_tree: frozen.except allows 2 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=49

The mask list compares the ECO's GDS with release 1.6's by layer:

.. code-block:: text

    Metal1.drawing         8/0           29 only in base       46 only in eco
    Metal2.drawing         10/0         277 only in base      386 only in eco
    Via1.drawing           19/0          29 only in base       46 only in eco
    Via2.drawing           29/0          93 only in base      135 only in eco
    Metal3.drawing         30/0         235 only in base      432 only in eco
    Via3.drawing           49/0          28 only in base       75 only in eco
    Metal4.drawing         50/0          72 only in base      292 only in eco
    Via4.drawing           66/0          17 only in base       79 only in eco
    Metal5.drawing         67/0          28 only in base      150 only in eco
    mask list: PASS, 9 layers differ, all within Metal1 to Metal5 and Via1 to Via4

Metal1 and Via1 change where the new wires drop to the spare cells' pins.
The list ships with the hand-off as mask_list.txt.

Paths
-----

The worst setup and hold path of each configuration, in every mode and
corner, from the project's timing reports of the release run (release 1.6's
levels equal release 1.6's build, so their figures are those of release
1.6; the ECO's are new). Flat timing runs on both levels' final netlists
and SPEF.

========= ============ ====== ===== ======= ======= ============================================================
Level     Modes        Corner Check 1.6 ns  1.7 ns  Worst path (release 1.7; release 1.6 where it differs)
========= ============ ====== ===== ======= ======= ============================================================
partition func, mbist  slow   setup +0.363  +0.363  g_lane[0].u_lane.u_hist.u_ram.u_macro to g_lane[0].u_lane.u_hist.forward_word[1]
partition func, mbist  slow   hold  +0.432  +0.432  g_lane[2].u_lane.product_low[7] to g_lane[2].u_lane.product_high[0]
partition func, mbist  fast   setup +2.478  +2.478  u_march.fail_addr[15] to bist_addr[15]
partition func, mbist  fast   hold  +0.145  +0.145  g_lane[2].u_lane.u_hist.peak_bin[3][6] to g_lane[2].u_lane.u_hist.peak_valid[1]
partition shift        slow   setup +15.815 +15.815 scan_en to g_lane[0].u_lane.u_hist.forward_word[15]
partition shift        slow   hold  +0.432  +0.432  g_lane[2].u_lane.product_low[7] to g_lane[2].u_lane.product_high[0]
partition shift        fast   setup +18.180 +18.180 scan_en to g_lane[0].u_lane.u_hist.forward_word[15]
partition shift        fast   hold  +0.145  +0.145  g_lane[2].u_lane.u_hist.peak_bin[3][6] to g_lane[2].u_lane.u_hist.peak_valid[1]
top       func, mbist  slow   setup +0.273  +0.260  u_apb_bridge.acc_addr[8] to u_regs.acc_rdata[1]; 1.6: u_hit_buffer.u_x_samples.g_lookup[1].high[0] to u_hit_buffer.u_x_samples.lookup_end[13]
top       func, mbist  slow   hold  +0.388  +0.388  u_hit_buffer.u_x_samples.sample_start[3][4] to u_hit_buffer.u_x_samples.layer_start[5][6]
top       func, mbist  fast   setup +3.499  +3.500  u_part3 to scan_out[15]
top       func, mbist  fast   hold  +0.098  +0.098  u_hit_buffer.u_uv_index.first_q[73][6] to u_hit_buffer.u_x_samples.sample_start[0][8]
top       shift        slow   setup +10.002 +9.999  rst_n to u_part2
top       shift        slow   hold  +0.323  +0.323  u_regs.acc_rdata[4] to u_apb_bridge.apb_prdata[4]
top       shift        fast   setup +15.851 +15.851 rst_n to u_part3
top       shift        fast   hold  +0.098  +0.098  u_hit_buffer.u_uv_index.first_q[73][6] to u_hit_buffer.u_x_samples.sample_start[0][8]
flat      func, mbist  slow   setup +0.274  +0.259  u_apb_bridge.acc_addr[8] to u_regs.acc_rdata[1]; 1.6: u_hit_buffer.u_x_samples.g_lookup[1].high[0] to u_hit_buffer.u_x_samples.lookup_end[13]
flat      func, mbist  slow   hold  +0.375  +0.370  scan_in[3] to u_stereo.finish[0]
flat      func, mbist  fast   setup +3.368  +3.368  u_part3/g_lane[2].u_lane.u_hist.forward_word[7] to scan_out[15]
flat      func, mbist  fast   hold  +0.066  +0.064  scan_in[3] to u_stereo.finish[0]
flat      shift        slow   setup +9.760  +9.146  scan_en to u_part0/g_lane[0].u_lane.u_hist.forward_word[15]; 1.6: scan_en to u_part3/g_lane[0].u_lane.u_hist.forward_word[15]
flat      shift        slow   hold  +0.323  +0.323  u_regs.acc_rdata[4] to u_apb_bridge.apb_prdata[4]
flat      shift        fast   setup +15.900 +15.787 scan_en to u_part0/g_lane[0].u_lane.u_hist.forward_word[15]; 1.6: rst_n to u_part3/g_lane[2].u_lane.u_hist.slot_stage_below[6]
flat      shift        fast   hold  +0.067  +0.065  scan_in[3] to u_stereo.finish[0]
========= ============ ====== ===== ======= ======= ============================================================

ECO 1 changed the top's worst setup path: the read path from
``acc_addr[8]`` through the register read mux to ``acc_rdata[1]`` had
+0.290 ns in release 1.6 and has +0.260 ns. Its cells and their places are
unchanged; each net on it gained a little coupling from the ECO's new wires
in the register file's area, which adds 1 to 8 ps a stage. The second path,
in the sampled index, keeps its +0.273 ns. The new paths, from the report
of the worst path through each changed net in every mode and corner
(build/eco1/checks/timing/eco1_paths_*.rpt):

============================== ======== ============ ======== ============
Net                            Setup ns Mode, corner Hold ns  Mode, corner
============================== ======== ============ ======== ============
eco1_status_read               +3.021   func, slow   +1.014   func, fast  
eco1_uv_clear_n                +1.928   func, slow   +0.676   func, fast  
eco1_uv_delivered_buffered     +2.652   func, slow   +0.385   func, fast  
eco1_uv_delivered_n            +2.652   func, slow   +0.385   func, fast  
eco1_uv_next                   +1.928   func, slow   +0.357   func, fast  
eco1_uv_next_n                 +1.928   func, slow   +0.357   func, fast  
eco1_uv_overflow               +5.858   func, slow   +0.276   func, fast  
eco1_uv_read_leg               +3.021   func, slow   +0.627   func, fast  
eco1_uv_read_term              +3.021   func, slow   +0.627   func, fast  
eco1_x_clear_n                 +1.864   func, slow   +0.722   func, fast  
eco1_x_delivered               +2.631   func, slow   +0.420   func, fast  
eco1_x_delivered_buffered      +2.631   func, slow   +0.420   func, fast  
eco1_x_next                    +1.864   func, slow   +0.321   func, fast  
eco1_x_next_n                  +1.864   func, slow   +0.321   func, fast  
eco1_x_overflow                +6.266   func, slow   +0.221   func, fast  
eco1_x_read_leg                +3.305   func, slow   +0.523   func, fast  
eco1_x_read_term               +3.305   func, slow   +0.523   func, fast  
============================== ======== ============ ======== ============

Each row gives the worst slack over the six modes and corners. The hold of
the two flops' Q nets is that of the shift path into the next chain flop,
+0.221 and +0.276 ns at the fast corner, which the shared clock leaf keeps
from skew. The nets that gain a load lost up to 0.32 ns of setup slack
against the edit's figures from release 1.6's SPEF, the most on the
acc_write copy that the read decode loads over 607 um (+2.266 to +1.943 ns),
and each keeps more than 1.8 ns.

Exact rebuild
-------------

The ECO's files (the patched synthesis netlist, the final DEF, the final
netlist, SPEF at three corners and the GDS) were hashed into
runs/release-1.7-eco1.sha256 from a build that began in an empty folder
with the scripts of c99cc05, after the partition and the top had come back
equal to release 1.6's hashes there. The incremental build in which the ECO
was developed gave the same 7 hashes, and so did the release run's clean
build (``make check-eco1-release``). The ECO's stages run at pinned thread
counts, like the levels'.

Trials
------

The ECO was judged step by step on a build of release 1.6's scripts before
the release run:

* The first edit took the delivery terms from two sites beside the output
  queue, 13 and 39. With both used, the spare report found the cand_ready
  input buffer 420.7 um from the nearest complete site, beyond the 350 um
  reach. Both terms now share site 13 (an AND3 and a NAND3 with an
  inverter), and the edit weighs each choice of sites by the farthest cell
  that it leaves: 329.2 um.
* The first route stopped with DRT-0073: the AND2 of site 4 has its output
  under a scan_en wire that covers its whole Metal2 track. With Metal1 open
  to the router it routed, and left one short on Metal2. The edit now passes
  over a spare whose pin has no free Metal2 landing and takes the site's
  MUX2 for the read leg of bit 6.
* The first ECO sign-off (eco1-trial) passed every check but the design
  check, which allows 12 bench runs: the ECO's test was a 13th run. It now
  runs in the registers run, after that run's own test and a core reset,
  when ``+overflow`` is given, and the FIGURE lines of all 12 runs stayed
  those of release 1.6. The trial's verdict line::

      SIGNOFF FAIL naivasha_htf_eco1 (not signed off): 30 passed; failed: design, record; not applicable: rebuilt, faults

  (record failed because no figures of the ECO were on record yet).

The bench
---------

The patch adds the model's two bits and ``test_overflow``, written from the
interface by a writer who did not write the RTL change. It checks each bit
set by a delivered record with its flag and not by one without, a flagged
record held at the port with cand_ready low, a lone flagged record with
nothing queued behind it (R15), both bits sticky over later records, a write
of 1 clearing only its own bit and a write of 0 nothing, a set meeting a
clear in one cycle, a core reset alone, an APB reset alone and a STATUS read
in the first cycle after each, with STATUS [4:0] as before. It aligns a
record with the core side of a STATUS access by first measuring, with reads,
the clk edge at which an access samples (edge 4 after the setup phase), then
writing with the record released one edge before, at and after it. On the
patched RTL the registers run with ``+overflow`` passes with 61 STATUS reads
checked. It failed on release 1.6's RTL (117 errors) and on hand-made wrong
copies of the change: clear winning over set, set without cand_ready, the
two bits swapped, the bits cleared by an APB reset, the read of the bits
missing and the flop clocked from the output queue's head gate.

Every bench run of the ECO's configuration printed the same FIGURE lines as
release 1.6's top in the same release run (``make figures-eco1``: "figures:
PASS, all 12 runs print the same 15 FIGURE lines"): workload vote_rate_pct
100, seed_interval_cycles 54, workload_hit_rate_pct 46 and seed_cycles 113,
bist bist_cycles 5254 and seed_cycles 113, cases wide_region_seed_cycles 118
and seed_cycles 118, review seed_cycles 120, slots seed_cycles 97, and
seed_cycles 113 in backpressure, registers, resets and both bist_fault runs.

Findings from release 1.6
-------------------------

============================================== ===============================================
Finding                                        What changed
============================================== ===============================================
the record named no worst path of either level the section Paths above, by scripts/worst_paths.py
or flat, though the partition gave 0.17 ns of  on the project's timing reports, in every mode
setup back for area                            and corner, for release 1.6 and 1.7
the combinational spares' and ties' dont_touch make dont-touch checks the marks on both levels'
was not checked                                final databases (880 spare cells and 308 tie
                                               nets at the top, 220 and 77 in the partition);
                                               it failed on a cleared mark (runs/own-checks.rst).
                                               The tie cells have no mark of their own, only
                                               their nets, so the check judges a tie by its net
doc/design_review.rst lacked R15 to R17        the ECO 1 review table, each case with its fix
                                               and the test or run that covers it
============================================== ===============================================

Not run or open
---------------

* The ECO's timed bench cases rest on the bench's measurement of the
  access's sampling edge; a design that took writes a cycle after reads
  would fail them, not pass them wrongly.
* Sign-off's mutant draws (28 of 30 and 20 of 20 caught, the same two
  survivors as release 1.6) did not fall on the new logic. The hand-made
  wrong copies above stand in for that.
* The flat hold of the scan input path into ``u_stereo.finish[0]`` fell
  from +0.066 to +0.064 ns, and flat shift setup from the scan_en port into
  partition 0 from 9.760 to 9.146 ns, since the scan_en leaf that feeds
  partition 0's pin was routed anew with the two flops on it.
* The release run did not pass in one piece: its ECO sign-off step was
  killed for lack of memory and run again alone in the same build, and the
  ECO's first run under the release bars came before its record. Both
  causes were three sign-off runs at once on this machine, not the design.
* The ECO's floorplan and scan check writes its log to the same file as the
  released top's routed check (build/top/logs/check_floorplan_routed.log),
  so after make signoff that file holds the ECO's; both verdicts stand in
  the run's output.
* Release 1.7's partition mutant draw left a survivor that release 1.6's
  did not draw: the lane's upper clamp bound lowered from 2^19 - 1 to
  2^18 - 1, which no hit x of 16 bits can tell apart (README, Known limits).
  The locked bench was not changed.
* Sign-off's rtl check left 1,068 of the ECO's 28,394 compare points to
  random cycles in its sign-off run and 406 in its run under the release
  bars (319 of 28,388 for the released top); the ECO's own equivalence
  proof and sign-off's equiv check cover the netlists with scan_en at 0.
* The top's cell area target of release 1.5 stays pending (signoff/pending).
