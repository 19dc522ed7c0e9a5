release-1.5: power and area recovery of the top
================================================

Release 1.5 makes the top's own logic (naivasha_htf around the partitions
u_part0 to u_part3) cheaper in power, cell area and cell count without
changing its function. The partition does not change. Every round of the
job is measured against the baseline below, which breaks release 1.4's top
down by unit and by the cells that its layout adds.

Baseline: release 1.4
---------------------

Every figure in this section is of release 1.4 (commit bdd056c), from the
clean build of that commit, in build/ of its own checkout.
The tables were printed by scripts/top_breakdown.py from the top's
synthesis netlist, its final DEF, the LEFs, and sign-off's per-instance
power of the final layout at workload activity and the typical corner::

    python3 scripts/top_breakdown.py \
      --synth build/top/synth/naivasha_htf.v \
      --layout build/top/7_eco.def \
      --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
        $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
        $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef \
        build/part/views/htf_part.lef \
      --power build/signoff/naivasha_htf/power/instances.tsv

It takes about 11 seconds. A later build's files go in the same way, and
the final Verilog netlist in place of the DEF gives the same tables. It stops with an error on any line that it cannot read and on
any layout cell without a row in the power table. Its totals equal
sign-off's figures for the top: 67,226 synthesis cells, 84,327 placed cells,
1,323,373 um2 of cell area and 43.13 mW for the top's own cells (of
103.54 mW, with 60.40 mW in the partitions and SRAMs).

By unit
~~~~~~~

Registers, clock gates and macros belong to the unit in their names. A
combinational cell belongs to the unit of the registers that its output
reaches first, going forward through logic: where its nearest registers
belong to several units, the unit with the most of those load pins is
taken. Output ports, the partitions' pins, the reset controller, the two
top-level clock gates of u_stereo and the top's own few registers count as
top glue. The layout's cells are placed by the same rule, with
every synthesis cell keeping its unit, so a repair buffer or a clock buffer
goes with the registers that it feeds. An antenna diode goes with the loads
of its net. Cells whose outputs reach no register, port or partition are
left unattributed. In release 1.4 those are 50 layout cells and no
synthesis cell.

"With enable" counts the flops that synthesis built with an enable (a flop
and a multiplexer, since the kit has no flop with an enable). "Gated" counts
the flops whose clock comes from a clock gate, through clock buffers in the
layout. Area and power are of the final layout's cells, the clock tree
included.

======================== =============== ===== =========== ===== ============= ============ ========= ========
Unit                     Synthesis cells Flops With enable Gated Enable, gated Placed cells Area um2  Power mW
======================== =============== ===== =========== ===== ============= ============ ========= ========
u_hit_buffer                      26,832 4,027       1,791 2,048             0       33,779   567,294    15.01
u_hit_buffer.u_x_index             2,754   701         701     0             0        3,306    66,761     4.55
u_hit_buffer.u_uv_index            2,692   701         701     0             0        3,221    65,921     4.44
u_hit_buffer.u_x_samples          20,537 2,419         198 2,048             0       25,705   408,882     4.41
u_hit_buffer, rest                   849   206         191     0             0        1,547    25,730     1.61
u_stereo                          13,340 1,775       1,508     0             0       16,040   246,840    11.93
u_seed_path                       12,995 1,146         667     0             0       14,910   202,507     7.43
u_stream                           7,859   505         370     0             0        9,873   116,829     3.67
u_regs                             3,748 1,190         175 1,008             0        5,685   126,696     1.80
u_apb_bridge                         355   107          97     0             0          493    10,467     0.49
u_bist_ctrl                        1,121   232         160     0             0        1,434    25,783     1.40
u_sequencer                          266    52          40     0             0          347     5,957     0.33
u_out_queue                          426    61          58     0             0          462     7,655     0.32
u_merge                              220    22           0     0             0          443     5,298     0.15
top glue                              64    12           0     0             0          811     7,452     0.60
unattributed                           0     0           0     0             0           50       595     0.00
Total                             67,226 9,129       4,866 3,056             0       84,327 1,323,373    43.13
======================== =============== ===== =========== ===== ============= ============ ========= ========

The 3,056 gated flops are the 2,048 sample registers of u_x_samples behind
128 gates and the 1,008 geometry flops of u_regs behind 66 gates, which the
RTL writes as plain registers behind their gates. None of the 4,866 flops
written with an enable is gated, so every one of them is clocked in every
cycle. Most of them are in u_stereo (1,508) and in the two coarse indexes
(701 each), whose 1,402 flops draw 9.0 mW between them. The two indexes
and u_stereo together hold 35% of the top's flops and 49% of its power.

Cells that the layout adds
~~~~~~~~~~~~~~~~~~~~~~~~~~

A cell is added when the layout holds it and the synthesis netlist has no
cell of that name. Buffers on the clock, reset and scan enable networks are
counted with their network, whatever repair named them, because timing-driven
placement built the scan enable network from cells with the timing repair's
names. The other kinds follow the names that each step gives its cells.

======================== ====== ======== ========
Kind                     Cells  Area um2 Power mW
======================== ====== ======== ========
hold                        974   11,204     0.04
load and slew repair        127    1,185     0.02
fanout repair               368    2,749     0.02
rebuffering for timing   10,334   77,694     0.78
remapped gates            8,041   77,635     0.09
clock tree                2,389   56,012    12.78
reset trees               1,382   12,752     0.00
scan enable network       1,578   14,450     0.00
partition output buffers    372    5,400     0.05
port buffers                224    2,215     0.01
ties                        327    2,373     0.00
antenna diodes              642    3,495     0.00
other                         4       94     0.00
Total                    26,762  267,257    13.80
======================== ====== ======== ========

Of the 67,226 synthesis cells, 57,565 stand in the layout under their names
(10,746 of them on another master, the 9,129 flops among them as scan flops)
and 9,661 were removed or replaced, most of them by the 8,041 remapped
gates. With the 26,762 cells added, the layout holds 84,327 cells, so the
net growth is 17,101 cells.

The clock tree is the one added kind that costs power: 12.78 mW, 30% of the
top's own power. The repair buffers cost area and cells but little power.
The scan enable network holds 1,578 buffers (1,555 of them buf_2) and the
reset trees 1,382 cells, and neither switches in the workload. The 4 cells
of "other" are the buf_8 drivers of the macros' BIST enables.

The repair cells are traced back through buffers and inverters, the
synthesis's own among them, to the pin whose signal they carry. "Logic
loads" counts the non-buffer pins that this pin reaches in the synthesis
netlist through buffers and inverters.

====================== =========================================================== ========= ======================== =========== ===========
Kind                   Driver pin                                                  Cell      Unit                     Logic loads Cells added
====================== =========================================================== ========= ======================== =========== ===========
rebuffering for timing u_seed_path.step[3]$_DFF_PP0_/Q                             sdfrbpq_2 u_seed_path                      451          91
rebuffering for timing u_hit_buffer.u_x_samples.g_lookup[1].high[1]$_DFFE_PP0P_/Q  sdfrbpq_2 u_hit_buffer.u_x_samples         257          62
rebuffering for timing u_seed_path.step[2]$_DFF_PP0_/Q                             sdfrbpq_1 u_seed_path                      349          60
rebuffering for timing u_hit_buffer.u_x_samples.g_lookup[1].low[4]$_DFFE_PP0P_/Q   sdfrbpq_1 u_hit_buffer.u_x_samples         257          58
rebuffering for timing u_hit_buffer.u_x_samples.g_lookup[0].high[1]$_DFFE_PP0P_/Q  sdfrbpq_2 u_hit_buffer.u_x_samples         257          57
rebuffering for timing u_hit_buffer.u_x_samples.g_lookup[0].low[15]$_DFFE_PP0P_/Q  sdfrbpq_1 u_hit_buffer.u_x_samples         257          57
rebuffering for timing u_seed_path.step[4]$_DFF_PP0_/Q                             sdfrbpq_2 u_seed_path                      334          57
rebuffering for timing u_hit_buffer.u_x_samples.g_lookup[1].high[2]$_DFFE_PP0P_/Q  sdfrbpq_2 u_hit_buffer.u_x_samples         257          54
rebuffering for timing u_hit_buffer.u_x_samples.g_lookup[0].high[10]$_DFFE_PP0P_/Q sdfrbpq_1 u_hit_buffer.u_x_samples         257          53
rebuffering for timing u_hit_buffer.u_x_samples.g_lookup[1].low[15]$_DFFE_PP0P_/Q  sdfrbpq_1 u_hit_buffer.u_x_samples         257          52
fanout repair          u_seed_path.step[2]$_DFF_PP0_/Q                             sdfrbpq_1 u_seed_path                      349           7
fanout repair          u_seed_path.step[1]$_DFF_PP0_/Q                             sdfrbpq_2 u_seed_path                      291           6
fanout repair          _084087_/X                                                  and2_1    u_stereo                          66           5
fanout repair          u_apb_bridge.acc_wdata[0]$_DFFE_PP0P_/Q                     sdfrbpq_1 u_apb_bridge                      72           5
fanout repair          u_hit_buffer.in_word[7]$_DFFE_PP0P_/Q                       sdfrbpq_1 u_hit_buffer, rest               135           5
fanout repair          _084980_/X                                                  and4_1    u_stereo                          80           4
fanout repair          _085440_/X                                                  and3_2    u_hit_buffer.u_x_samples          64           4
fanout repair          u_apb_bridge.acc_wdata[10]$_DFFE_PP0P_/Q                    sdfrbpq_1 u_apb_bridge                      67           4
fanout repair          u_apb_bridge.acc_wdata[7]$_DFFE_PP0P_/Q                     sdfrbpq_1 u_apb_bridge                      67           4
fanout repair          u_apb_bridge.acc_wdata[9]$_DFFE_PP0P_/Q                     sdfrbpq_1 u_apb_bridge                      67           4
hold                   u_hit_buffer.write_data[0]$_DFFE_PP0P_/Q                    sdfrbpq_1 u_hit_buffer, rest                 3           7
hold                   u_bist_ctrl.u_stereo_march.pin_addr[2]$_DFF_PP0_/Q          sdfrbpq_1 u_bist_ctrl                        5           6
hold                   u_bist_ctrl.u_bank_march.a_men$_DFF_PP0_/Q                  sdfrbpq_1 u_bist_ctrl                        2           5
hold                   u_bist_ctrl.u_bank_march.pin_addr[7]$_DFF_PP0_/Q            sdfrbpq_1 u_bist_ctrl                        3           5
hold                   u_bist_ctrl.u_bank_march.pin_data$_DFF_PP0_/Q               sdfrbpq_1 u_bist_ctrl                       65           5
hold                   u_hit_buffer.write_data[13]$_DFFE_PP0P_/Q                   sdfrbpq_1 u_hit_buffer, rest                 3           5
hold                   u_hit_buffer.write_data[4]$_DFFE_PP0P_/Q                    sdfrbpq_1 u_hit_buffer, rest                 3           5
hold                   u_hit_buffer.write_data[7]$_DFFE_PP0P_/Q                    sdfrbpq_1 u_hit_buffer, rest                 3           5
hold                   u_hit_buffer.x_write$_DFF_PP0_/Q                            sdfrbpq_2 u_hit_buffer, rest                21           5
hold                   _114034_/Y                                                  a22oi_1   u_hit_buffer, rest                 1           4
====================== =========================================================== ========= ======================== =========== ===========

The same cells by register group, with the combinational drivers of each
unit taken together:

====================== ============================================ =========== =======
Kind                   Driver group                                 Cells added Share %
====================== ============================================ =========== =======
rebuffering for timing u_hit_buffer.u_x_samples.g_lookup[*].high[*]       1,341    13.0
rebuffering for timing u_hit_buffer.u_x_samples.g_lookup[*].low[*]        1,307    12.6
rebuffering for timing logic of u_stream                                    965     9.3
rebuffering for timing logic of u_stereo                                    937     9.1
rebuffering for timing logic of u_hit_buffer.u_x_samples                    525     5.1
rebuffering for timing logic of u_seed_path                                 466     4.5
rebuffering for timing u_hit_buffer.in_word[*]                              422     4.1
rebuffering for timing u_seed_path.step[*]                                  329     3.2
rebuffering for timing logic of u_regs                                      283     2.7
rebuffering for timing u_seed_path.range_end[*]                             180     1.7
fanout repair          logic of u_stereo                                     49    13.3
fanout repair          u_apb_bridge.acc_wdata[*]                             37    10.1
fanout repair          u_hit_buffer.in_word[*]                               33     9.0
fanout repair          u_hit_buffer.u_x_samples.g_lookup[*].low[*]           25     6.8
fanout repair          u_hit_buffer.u_x_samples.g_lookup[*].high[*]          21     5.7
fanout repair          logic of u_regs                                       18     4.9
fanout repair          logic of u_stream                                     18     4.9
fanout repair          u_seed_path.step[*]                                   18     4.9
fanout repair          u_regs.g_geom[*].step[*]                              14     3.8
fanout repair          logic of u_hit_buffer.u_x_samples                     13     3.5
hold                   u_hit_buffer.u_x_samples.sample[*][*]                318    32.6
hold                   logic of u_stereo                                     68     7.0
hold                   u_hit_buffer.write_data[*]                            63     6.5
hold                   logic of u_hit_buffer, rest                           39     4.0
hold                   u_hit_buffer.x_partner[*]                             39     4.0
hold                   logic of u_apb_bridge                                 34     3.5
hold                   u_regs.g_geom[*].win[*]                               32     3.3
hold                   u_bist_ctrl.u_bank_march.pin_addr[*]                  30     3.1
hold                   u_regs.g_geom[*].dz[*]                                25     2.6
hold                   u_bist_ctrl.u_stereo_march.pin_addr[*]                23     2.4
====================== ============================================ =========== =======

Each bit of the sampled index's lookup windows (g_lookup[*].low and high)
reaches 257 logic loads, and the windows call for 2,648 of the 10,334
rebuffers (26%) and 46 fanout buffers. The seed path's step registers reach
up to 451 loads each. A third of the hold cells (318) sit behind the sample
registers, whose clock comes through the 128 sample gates.

Three things in the layout serve no purpose. Of the 50 unattributed cells,
34 are input buffers on port bits that the top does not use
(apb_pwdata[31:16], hit_data[30:20] and seed_data[62:56]), which drive
nothing. The other 16 are eight ties and eight antenna diodes at the
partitions' part_id pins. Each of those ties drives only its diode, while
another tie drives the pin, so the diodes protect dead nets. Of the 327
ties, 310 tie the pins of the four SRAMs, one tie a pin.

Workload power
~~~~~~~~~~~~~~

``make power-workload`` ran on release 1.4's synthesis netlist and
partition views. Since the RTL of commit bb12221 adds scan_en ports, make
was told to take both as they stood (``make -o
build/top/synth/naivasha_htf.v -o build/part/views/htf_part_typ.lib
power-workload``). The bench's workload test is the same as at bdd056c. The
run took 65 seconds, the bench passed, and every pin was annotated::

    workload window: closed after 6573 clk cycles, 57.159 us
    power: 254830 pins annotated from the window
    power: top's own cells 19.344 mW (internal 18.812 mW, switching 0.5206 mW, leakage 11.88 uW)
    power: whole netlist 21.493 mW, boxes 2.149 mW, reports in build/power/reports

The same timer step (scripts/power/workload_power.tcl) on the same window,
run by hand with the cell Liberty as shipped in POWER_LIBS, gives 41.539 mW
for the top's own cells (internal 41.007 mW).

======================= ========================= =========================
Figure                  ``make power-workload``   Sign-off
======================= ========================= =========================
Netlist                 synthesis, 67,226 cells   final layout, 84,327
                                                  cells
Clock                   ideal, no tree            clock tree of 2,389 cells
Wires                   none                      extracted (SPEF)
Cell Liberty            default groups            as shipped
                        conditioned
Activity                6,573 clk cycles of the   sign-off's own workload
                        bench's workload test     run, 76.33 us
Top's own cells         19.34 mW                  43.13 mW
Same, shipped Liberty   41.54 mW                  43.13 mW
======================= ========================= =========================

Both figures leave out the partitions and SRAMs. Most of the gap between
them (22.2 of 23.8 mW) is the Liberty, whose default internal power groups
this OpenSTA adds at full weight on top of the conditional ones, so that a
flop's clock pin counts about twice. The rest is not simply the clock tree.
Sign-off gives the clock tree's 2,389 cells 12.78 mW, which the synthesis
netlist lacks, yet its 9,129 scan flops draw 28.41 mW against 40.44 mW for
the sequential cells of the synthesis netlist with the shipped Liberty. The
two runs differ in flop cells, clock slews, wires and activity, and this
record does not separate those.

Not checked
~~~~~~~~~~~

* The unit of a combinational cell comes from the rule above, which is a
  convention. A cell shared by two units' registers goes to one of them.
* The script needs sign-off's per-instance power table, so it gives no
  power for a round judged at placement. The workload power of such a
  round comes from ``make power-workload``.
* The flop power gap between sign-off and the synthesis run, above, is not
  explained.

Recovery plan
-------------

The plan follows the baseline's tables. Each estimate is from a figure of
an earlier run, named beside it, and is checked by the rounds below.

============================================ =============================== ===============================================
Item                                         Estimate                        Ground
============================================ =============================== ===============================================
Clock gates on the groups written with an    about 4,000 of the 4,866        top-area-3: 2.3 cells and 19.5 um2 less a flop
enable, through the clock-gate wrapper, with flops behind some 450 gates;    at synthesis with the gate counted; 6.2 uW of
the group size at about six bits or more     9,000 cells, 75,000 um2 and     workload power a gated flop whose gate stays
                                             10 to 20 mW less                closed
Leave out groups under six bits, pipelines   no saving, no cost              a gate (30.8 um2) costs about three multiplexers
and the histogram engines of the shared
``htf_vote_hist``
Plan the scan enable network as a tree       about 300 of its 1,578          9,600 sinks need some 1,300 buffers at a fanout
                                             buffers, 4,000 um2              of 8
Fewer hold cells behind gated branches       most of the 318 behind the      a tree that clocks gated and other flops alike
                                             sample gates
The lookup windows' fanout to 128 compares   not pursued first               2,648 rebuffers, but a copy of each window bit
(2,648 rebuffers)                                                            costs a flop of 63.5 um2 for some eight buffers
Operand isolation of the seed path's         not pursued first               the gates already hold the seed path's words
multipliers and idle broadcasts                                              still between seeds
Logic that the sampled index made redundant  not pursued                     the X coarse index still narrows the reads, so
                                                                             taking it out would move the bench's figures
============================================ =============================== ===============================================

The gates change no schedule and no unit, so the plan holds no change of
the architecture, and the specification's section Clock gates states every
gate group with its test enable, its behaviour in reset and mbist, and how
its hold is met.

Rounds
------

Each round ran the top's flow from the stage that changed, in a build of its
own with release 1.4's partition views, on eight threads. Cell area is the
top's own standard cells (fill aside) in the stage's database, counted by
the place-and-route tool, and slack is the flow's own report at that stage.
Sign-off's figures for the release are in the section Result.

================ ======================================== =========== =========== =========== ======== =======
Round            Change                                   Placed um2  After tree  Final um2   Setup ns Hold ns
================ ======================================== =========== =========== =========== ======== =======
release 1.4      (baseline, build of runs/release-1.4)    1,263,568   1,293,045   1,319,878   +0.136   +0.093
gates-1          clock gates in the RTL (dd91f1f), tree   1,202,448   1,290,323   --          +0.302   --
                 as in release 1.4                                                (tree)
tree-2           gates' trees built first                 1,202,448   1,305,018   --          +0.451   --
tree-4           and a slew aim of 0.15 ns                1,202,448   1,292,604   --          +0.538   --
tree-7           every gate branched by hand              1,202,448   1,238,738   --          -0.269   --
tree-8           gates of up to 16 flops by hand          1,202,448   1,244,435   --          -0.004   --
tree-9           hand gates hung up their taps' trees     1,202,448   --          --          -0.160   --
tree-10          builder for small gates, a call apart    1,202,448   1,292,283   --          +0.349   --
tree-11          register gates on nets of their own      1,202,448   1,275,251   --          -0.624   --
tree-13          tree-8 and a stand-in stage for the      1,202,448   1,249,496   1,280,420   +0.134   +0.046
                 flops that no gate clocks (4574b70)
place-14         constraints read again after the swap    1,193,948   1,241,587   1,295,518   +0.155   +0.089
scan-15          counters keep their enable, scan chains  1,193,111   1,219,870   1,247,458   +0.021   +0.081
                 by gate (b715628)
lookup-16        lookup registers keep their enable       --          1,226,551   1,260,355   +0.125   +0.086
                 (eb8efc6)
route-b          global-route repair margin 0.2           --          1,226,551   1,254,890   +0.130   +0.089
spend-c          slack given back for area                1,187,311   1,225,449   1,245,636   +0.239   +0.078
spend-b2         and area per period 0.6, margin 0.2      1,185,883   1,224,321   1,250,800   +0.066   +0.088
spend-c2         and tree margin 0.15, route margin 0.2   1,187,311   1,218,830   1,255,799   +0.024   +0.077
release 1.5      SRAM gates' trees, clusters within 150   1,187,311   1,233,106   1,259,647   +0.219   +0.106
                 um, last repair margin 0.2 (a42f777)
================ ======================================== =========== =========== =========== ======== =======

"Placed" is after placement, "After tree" after the clock tree stage with its
repairs, and "Final" after the ECO. Setup and hold are the ECO's own reports
over the three modes at both corners where the round was routed, and
otherwise the slow corner's setup after the tree.

gates-1 put the RTL's clock gates through the flow as it stood. Placement
came out 61,000 um2 smaller than release 1.4's, but the tree stage gave it
all back: the builder hung each gate among its tap's flops and built the
branches behind it with size-16 cells, so the gated flops came up to 0.8 ns
after the others (2.93 against a mean of 2.17 ns), and hold repair put in
2,323 delay cells. The tree rounds 2 to 13, each judged after the tree on
the same placement, looked for a tree that clocks gated and other flops
alike for little area. The builder balances the branches that it builds
itself (tree-2, tree-10: gated and other flops 0.04 to 0.07 ns apart), but
with 1,900 size-16 cells behind the gates. Branches built by hand cost a
third of that, but the builder does not count them, so the gated flops
came late (tree-7, tree-8), and hanging gates higher by hand (tree-9) or on
nets of their own (tree-11) made the trunk slower for all. tree-13 kept the
builder for gates of more than 16 flops, branched the smaller ones by hand
and put the flops that no gate clocks behind a stand-in stage of the same
depth: 0.18 ns apart, 1,249,496 um2, setup +0.279 ns after the tree.

Its routed layout missed hold by the target (+0.046 ns at the fast corner)
on scan shift paths between the sample gates' flops. 1,387 of the 2,155
hold cells after the tree sat on shift paths from one gate's flop to
another gate's. scan-15 stitched the flops of each gate one after another,
which left 654 hold cells after the tree and 811 after the ECO. place-14
had found that the scan swap dropped the constraints' exceptions during
placement, among them the sampled index's two-cycle paths; reading the
constraints again moved placement by 0.5% and nothing after it. At
global route the worst path of place-14 was the event counters, whose
gated incrementers synthesis had built as 32-bit ripple chains (-0.95 ns),
and of scan-15 the sampled index's lookup registers, which behind their gate
launched the compares' priority chains a gate and a branch late (+0.021 ns
after the ECO). Both groups keep their load enables since (scan-15 and
lookup-16).

From lookup-16 on, the routed area moved by up to 15,000 um2 between
rounds that changed only a repair margin, because the setup repair on the
global routes and after the detailed route resizes and buffers several
thousand cells. spend-c let the placement and the repairs give slack above
the target back for area, which came out best: 1,245,636 um2 with setup
+0.239 ns. Lower repair margins on top of it (spend-b2, spend-c2) lost
both area and slack, and were not kept.

A partial sign-off of spend-c's layout (electrical, clocks, slack, power)
failed twice: the SRAM gates, which the hand branching had left bare, gave
their macros' clock pins 0.92 ns of slew at the slow corner, and 128 sample
flops behind size-4 branch buffers saw 221 ps at the typical corner against
sign-off's 150 ps. The release's scripts give the SRAM gates the builder's
trees again and keep each hand-built cluster within 150 um, with a size-8
buffer past 40 um; one sample flop 400 um from its word's other flops had
been the last one over. With those changes the last setup repair, at its
margin of 0.1 ns, left +0.078 ns, so it keeps 0.2 ns. That round is the
release: 1,259,647 um2 without diodes (sign-off: 1,263,022), setup
+0.219 ns and hold +0.106 ns, and a partial sign-off of it passed
electrical, clocks, slack and power before the release build.

Result
------

Release 1.5 is commit b273672. A clean clone with an empty build folder ran
``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in 65 min 56 s (3,956 s),
and ended with ``signoff: PASS at every level``. Its verdict lines are::

    SIGNOFF PASS htf_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS naivasha_htf: 30 passed; not applicable: frozen, rebuilt, faults, record

``--record`` wrote the 20 figures of each level to runs/signoff.csv, which
the records commit holds. The file was set aside while ``make handoff`` ran
on the clean checkout, so the manifest names b273672 for all 24 views
(``manifest: 24 views at b2736725a246``), and put back for the records.
``make pictures`` drew doc/layout.png; the partition's picture came out the
same. Both levels then ran under ``--release`` in the same clone, each with
its own output folder, with the recorded figures in place::

    SIGNOFF PASS htf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS naivasha_htf: 31 passed; not applicable: frozen, rebuilt, faults

The record check compared 20 of 20 figures at the partition and 22 of 22 at
the top. Those runs saw the release commit's empty pending list; the row
for the cell area target was added in the records commit, and a run of the
top under ``--release`` in the records commit's checkout (8c615bf), on the
release's build, passed with it as well (``SIGNOFF PASS naivasha_htf: 31
passed``).

Targets
~~~~~~~

The job's targets, by sign-off's figures for naivasha_htf. Flat timing is
the project's own check on the same layouts.

================================ ============= ============== ============ ========
Figure                           Release 1.4   Release 1.5    Target       Met
================================ ============= ============== ============ ========
power_mw (workload)              103.54        86.90          at most 95.0 yes
cell_area_um2                    1,323,373     1,263,022      at most      no
                                                              1,230,000
synth_cells                      67,226        60,046         at most      yes
                                                              61,000
Setup, top, every mode and       +0.136        +0.219         at least     yes
corner (ns)                                                   +0.10
Hold, top (ns)                   +0.093        +0.106         at least     yes
                                                              +0.05
Setup / hold, flat (ns)          +0.135 /      +0.218 /       +0.10 /      yes
                                 +0.076        +0.080         +0.05
================================ ============= ============== ============ ========

Of the 86.90 mW, 60.39 are the four partitions at the 14.85 mW of their own
run and the SRAMs, as in release 1.4, and 26.51 mW the top's own cells
(43.13 in release 1.4). ``make power-workload`` on the release's synthesis
netlist, after the record, gives the top's own cells 8.774 mW against
19.344 mW for release 1.4's (no clock tree, corrected Liberty, as in the
baseline). The cell area misses its target by 33,022 um2 and
stands in signoff/pending under ``top_cell_area_target`` with its cause.
The other figures: placed cells 75,409 (84,327), registers 9,129, clock
power 12.89 mW (13.13), IR drop 0.17% (0.22%), coverage 99.4% of lines and
98.8% of branches, mutants 28 of 30 and 20 of 20 in control logic (26 and
20 in the release draw of 1.4).

Function
~~~~~~~~

Every bench run printed the same FIGURE lines as in release 1.4, at both
levels (compared line by line over the sign-off logs of both builds):

=============================== ====================================================
Bench run                       FIGURE lines, release 1.4 and 1.5
=============================== ====================================================
workload                        vote_rate_pct 100, seed_interval_cycles 54,
                                workload_hit_rate_pct 46, seed_cycles 113
bist                            bist_cycles 5254, seed_cycles 113
bist_fault (two runs)           seed_cycles 113
random, seeds 1 and 2           none
registers, seed 4               seed_cycles 113
resets, seed 3                  seed_cycles 113
review, seed 5                  seed_cycles 120
cases, seed 6                   wide_region_seed_cycles 118, seed_cycles 118
backpressure, seed 7            seed_cycles 113
slots, seed 8                   seed_cycles 97
=============================== ====================================================

The project's own checks in the same run all passed: scan shift through
the 16 chains of the final netlists (1,091 or 1,092 flops, 570 or 571 of
them in the top's segments) and the partition's four (521), the
unknown-value check, the hit-to-vote latency test on the RTL and on the
final netlists (203,589 window hits and 2,028,177 lane votes in each, worst
10 edges, every hit timed from its own read), timing of each level on the
extracted layouts, the scan enable tree in shift at both corners, the top's
own equivalence proof (``Verdict: EQUIVALENT (exit 0)``), flat timing in
every mode and corner, the floorplan, utilization and scan checks, TM2.bR,
and the partition against release 1.2 (``partition: all 11 files equal
release 1.2's``). Sign-off's rtl check left 531 of 28,388 compare points to
random cycles (574 in release 1.4); equiv proved every point.

Scan enable tree
~~~~~~~~~~~~~~~~

``make scan-enable-top`` on the release's extracted top:

================================== ================ ================
Figure                             Slow corner      Fast corner
================================== ================ ================
Sinks                              9,129 flops,     the same
                                   478 gates,
                                   4 partition pins
Cells, depth                       1,436 buffers,   the same
                                   10,847 um2, 9
                                   deep
Worst slew                         1.139 ns         0.478 ns
Flops: setup / hold slack          +13.097 / +3.688 +17.263 / +1.257
Gates: setup / hold slack          +12.508 / +4.060 +17.112 / +1.404
Partition pins from the port net   3.94 to 5.49 ns  1.40 to 1.95 ns
================================== ================ ================

Release 1.4's network, as timing-driven placement left it, held 1,578
buffers (14,450 um2) from 1 to 22 deep. The partitions' scan_en pins carry
no check in their views, so their shift timing is in flat timing alone,
which passed in shift at both corners (hold +0.275 and +0.080 ns).

What moved in the top
~~~~~~~~~~~~~~~~~~~~~

By unit, release 1.5, printed by scripts/top_breakdown.py from the
release build's files as in the baseline:

======================== =============== ===== =========== ===== ============= ============ ========= ========
Unit                     Synthesis cells Flops With enable Gated Enable, gated Placed cells Area um2  Power mW
======================== =============== ===== =========== ===== ============= ============ ========= ========
u_hit_buffer                      22,248 4,027         147 3,692             0       28,009   516,739     9.08
u_hit_buffer.u_x_index             1,309   701           1   700             0        1,872    58,505     1.08
u_hit_buffer.u_uv_index            1,164   701           1   700             0        1,695    56,925     0.85
u_hit_buffer.u_x_samples          19,255 2,419         144 2,102             0       23,179   376,332     6.13
u_hit_buffer, rest                   520   206           1   190             0        1,263    24,977     1.02
u_stereo                          11,384 1,775         541 1,045            78       13,936   236,449     6.74
u_seed_path                       12,695 1,146           3   684             0       14,393   204,537     4.24
u_stream                           7,974   505         272   369           253       10,155   125,306     2.11
u_regs                             3,707 1,190         137 1,046             0        5,276   118,076     1.84
u_apb_bridge                         143   107           7    90             0          306     9,959     0.15
u_bist_ctrl                        1,053   232          96    64             0        1,340    25,236     1.31
u_sequencer                          210    52          16    24             0          271     5,465     0.26
u_out_queue                          347    61           1    57             0          388     7,368     0.06
u_merge                              223    22           0     0             0          449     5,363     0.17
top glue                              62    12           0     0             0          836     7,927     0.55
unattributed                           0     0           0     0             0           50       595     0.00
Total                             60,046 9,129       1,220 7,071           331       75,409 1,263,022    26.51
======================== =============== ===== =========== ===== ============= ============ ========= ========


The cells that the layout adds, by kind, against the baseline:

======================== ========= ========= ========= =========
Kind                     1.4 cells   1.4 um2 1.5 cells   1.5 um2
======================== ========= ========= ========= =========
hold                           974    11,204       619     7,412
load and slew repair           127     1,185       234     2,045
fanout repair                  368     2,749       578     4,315
rebuffering for timing      10,334    77,694    11,247    86,052
remapped gates               8,041    77,635     2,947    29,645
clock tree                   2,389    56,012     2,480    60,744
reset trees                  1,382    12,752     1,389    12,619
scan enable network          1,578    14,450     1,450    11,015
partition output buffers       372     5,400       372     5,400
port buffers                   224     2,215       309     3,640
ties                           327     2,373       327     2,373
antenna diodes                 642     3,495       620     3,375
other                            4        94         2        47
Total                       26,762   267,257    22,574   228,682
======================== ========= ========= ========= =========

Of the 60,046 synthesis cells, 52,835 stand in the layout under their
names and 7,211 were removed or replaced (9,661 of 67,226 in release 1.4).
The clock tree grew by 4,700 um2: the 478 register gates' branches and the
stand-in stage of the ungated flops replace the builder's size-16 cells
behind the gates. The hold cells fell from 974 to 619 with the scan order
by gate, the scan enable network from 1,578 to 1,450 cells, and the
remapped gates from 77,635 to 29,645 um2. Rebuffering for timing grew by
8,358 um2; its largest callers are still the sampled index's lookup
windows, each bit of which reaches 257 logic loads.

The worst setup path of release 1.4 ran from a lookup window register to
the sampled index's answer (+0.136 ns); in release 1.5 it runs from the
APB bridge's access address through the register read multiplexer to the
answer register ``acc_rdata`` (+0.219 ns), and the lookup path has more
slack. The worst hold at the fast corner moved from a shift path into a
sample flop (+0.107 ns in func) and an APB input in shift (+0.093 ns) to a
sample index start register (+0.116 ns in func) and an APB input in shift
(+0.106 ns).

The global route of the release left 49 gcell edges over their adjusted
capacity by 54 tracks, all with free tracks (over 2,100 in release 1.4), and
the detailed route no violation.

The strip below the partitions (2,150,935 um2 of rows) holds 54.0% of its
rows' area in cells (54.9% in release 1.4) and the bands beside the outer
partitions 27.6% (38.5%), counted from the final DEF by a script outside the
repository.
