speed-grade: the core clock at 8.000 ns, before and after
=========================================================

Before: release 1.7 timed at 8.000 ns
-------------------------------------

Release 1.7 (commit c53a831) is signed off with the core clock ``clk`` at
8.695 ns. The next release runs ``clk`` at 8.000 ns in func and mbist, with
the scan shift at 40 ns and ``pclk`` at 20 ns as before. This run times
release 1.7's routed databases at the new period without changing them, and
lists every endpoint that then fails, sorted into the classes that the
team works on. It is the picture before any change for the new period.

The databases are those of the release build
``/var/cache/naivasha-htf/rel7build``:

=========== ================================================ =====================================================
Level       Layout and parasitics                            Libraries and views
=========== ================================================ =====================================================
Partition   ``part/final.def``,                              kit cells, lane macro
            ``checks/htf_part_final_{slow,fast}.spef``
Top (ECO 1) ``eco1/3_eco1.def``,                             kit cells, both SRAMs, ``part/views/htf_part.lef``,
            ``eco1/checks/naivasha_htf_final_{slow,fast}``   ``part/views/htf_part_{slow,fast}.lib``
            ``.spef``
Flat        ``eco1/checks/naivasha_htf_final.v`` and its     kit cells, both SRAMs
            SPEF, ``checks/htf_part_final.v`` and its SPEF
            read with ``-path`` into ``u_part0`` to
            ``u_part3``
=========== ================================================ =====================================================

The constraints are copies of release 1.7's ``constraints/htf_part.sdc``
and ``constraints/naivasha_htf.sdc`` in which only the func and mbist
period (``set period`` and ``set clk_period``) reads 8.000 instead of
8.695. The port budgets, uncertainties, derates and the 8.0 ns bounds of
the resets and clock crossings are unchanged.

``scripts/endpoint_slack.tcl`` times one mode and corner in a session, reads
the constraints with ``::clock_tree_built`` set, and writes the worst failing
path of every endpoint, setup and hold apart, to a TSV file.
``scripts/path_classes.py`` sorts the listings by the rules of
``scripts/path_classes.tsv``, where the first matching rule gives the class
and a path that no rule matches counts as other. The levels ran in
OpenROAD, as ``make timing-part`` and ``make timing-top`` do. Flat timing ran
in the router, as ``make flat-timing`` does, and again in OpenSTA for
comparison (see Timer differences). You can rerun every session, four at
a time, with the driver script of the run, or with ``make path-classes``
pointed at the release build (the target's comment gives the variables).

Worst slack in every mode and corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup fails at the slow corner in func and mbist on every level. Nothing
fails in shift or at the fast corner, and no hold check fails anywhere. The
worst hold of every mode and corner is the same as at 8.695 ns, because no
hold check depends on the period here. The func and mbist listings are
equal line for line on every level, as their slacks were at 8.695 ns.

============= ===== ====== =========== =========== ======= ======= ========== ========== =======
Level         Mode  Corner Setup 8.695 Setup 8.000 Failing TNS     Hold 8.695 Hold 8.000 Failing
============= ===== ====== =========== =========== ======= ======= ========== ========== =======
partition     func  slow   +0.363      -0.332      59      -5.807  +0.432     +0.432     0
partition     func  fast   +2.478      +1.783      0       0.000   +0.145     +0.145     0
partition     mbist slow   +0.363      -0.332      59      -5.807  +0.432     +0.432     0
partition     mbist fast   +2.478      +1.783      0       0.000   +0.145     +0.145     0
partition     shift slow   +15.815     +15.815     0       0.000   +0.432     +0.432     0
partition     shift fast   +18.180     +18.180     0       0.000   +0.145     +0.145     0
top           func  slow   +0.260      -0.435      162     -23.533 +0.388     +0.388     0
top           func  fast   +3.500      +2.805      0       0.000   +0.098     +0.098     0
top           mbist slow   +0.260      -0.435      162     -23.533 +0.388     +0.388     0
top           mbist fast   +3.500      +2.805      0       0.000   +0.098     +0.098     0
top           shift slow   +9.999      +9.999      0       0.000   +0.323     +0.323     0
top           shift fast   +15.851     +15.851     0       0.000   +0.098     +0.098     0
flat          func  slow   +0.259      -0.436      460     -51.590 +0.370     +0.370     0
flat          func  fast   +3.368      +2.673      0       0.000   +0.064     +0.064     0
flat          mbist slow   +0.259      -0.436      460     -51.590 +0.370     +0.370     0
flat          mbist fast   +3.368      +2.673      0       0.000   +0.064     +0.064     0
flat          shift slow   +9.146      +9.146      0       0.000   +0.323     +0.323     0
flat          shift fast   +15.787     +15.787     0       0.000   +0.065     +0.065     0
flat, OpenSTA func  slow   +0.260      -0.435      398     -46.848 +0.370     +0.370     0
flat, OpenSTA func  fast   +3.451      +2.756      0       0.000   +0.065     +0.065     0
flat, OpenSTA mbist slow   +0.260      -0.435      398     -46.848 +0.370     +0.370     0
flat, OpenSTA mbist fast   +3.451      +2.756      0       0.000   +0.065     +0.065     0
flat, OpenSTA shift slow   +9.147      +9.147      0       0.000   +0.323     +0.323     0
flat, OpenSTA shift fast   +15.787     +15.787     0       0.000   +0.065     +0.065     0
============= ===== ====== =========== =========== ======= ======= ========== ========== =======

Slacks and TNS are in ns, and the failing columns count endpoints. The
8.695 ns columns come from the same script on release 1.7's own
constraints.

Failing endpoints by class
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each table below holds func and mbist at the slow corner, whose listings
are equal. Every other mode and corner of every level has no failing
endpoint, and its only row would be other with none.

Partition:

==================== ========= ========== ==========
Class                Endpoints Worst (ns) TNS (ns)
==================== ========= ========== ==========
lane forward         4         -0.332     -0.992
neighbour check      43        -0.189     -4.140
march compare        11        -0.117     -0.552
macro inputs         1         -0.122     -0.122
other                0         --         0.000
==================== ========= ========== ==========

Top:

==================== ========= ========== ==========
Class                Endpoints Worst (ns) TNS (ns)
==================== ========= ========== ==========
register read        11        -0.435     -2.741
sampled index        40        -0.422     -7.720
stereo march compare 22        -0.268     -4.476
hit buffer reads     35        -0.261     -3.579
stereo histograms    40        -0.247     -4.323
macro inputs         6         -0.112     -0.311
long wires           8         -0.112     -0.383
other                0         --         0.000
==================== ========= ========== ==========

Flat, in the router and in OpenSTA:

==================== ========= ========== ========== ========= ========== ==========
Class                Endpoints Worst (ns) TNS (ns)   OpenSTA   Worst (ns) TNS (ns)
==================== ========= ========== ========== ========= ========== ==========
register read        11        -0.436     -2.744     11        -0.435     -2.742
sampled index        40        -0.421     -7.748     40        -0.422     -7.720
lane forward         20        -0.343     -4.137     16        -0.335     -3.997
stereo march compare 22        -0.273     -4.589     22        -0.268     -4.476
hit buffer reads     38        -0.271     -3.875     35        -0.261     -3.579
stereo histograms    40        -0.256     -4.525     40        -0.247     -4.323
neighbour check      176       -0.196     -17.802    172       -0.189     -16.600
macro inputs         10        -0.130     -0.843     10        -0.122     -0.800
march compare        72        -0.128     -2.872     44        -0.117     -2.230
long wires           9         -0.113     -0.393     8         -0.112     -0.383
other                22        -0.182     -2.063     0         --         0.000
==================== ========= ========== ========== ========= ========== ==========

In the flat design each partition class counts the four instances. In
OpenSTA every flat count is four times the partition's plus the top's. The
22 endpoints of other in the router's flat listing all lie in ``u_part0``,
from ``partition_index[0]`` into the lanes' ``hyp_step`` registers (see
Timer differences).

The classes follow the RTL. The histogram of every lane
(``g_lane[0..2].u_lane.u_hist``, three lanes in each partition) and of each
stereo layer pair (``u_stereo.g_hist[0..1].u_hist``) is ``htf_vote_hist`` on
a two-port SRAM. Lane forward is the vote's read of port B into
``forward_word`` and ``forward_layers``, neighbour check the neighbour reads
into the report registers and ``peak_flag``, march compare the read data
into the ``fail`` and ``fail_addr`` registers of the partition's
``u_march`` (and of the top's bank engine, which has no failing endpoint).
Sampled index is ``u_hit_buffer.u_x_samples`` (``htf_sample_index``), whose
failing paths start at the window registers ``g_lookup[p].low`` and
``high``. They are single-cycle paths and not the two-cycle sample paths.
Register read ends at ``u_regs.acc_rdata``, and long wires are the top's
remaining paths, here only ``u_seed_path.range_first`` into ``u_stream``.
Macro inputs are the read data of port B that reaches port A's data pins in
the same histograms.

Worst paths of every failing class
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three worst endpoints of each class in func at the slow corner, mbist
being equal. Register names are given without the cell suffix (``$_DFF_*``).

Partition:

=============== ====== ================================================ ==============================================
Class           Slack  Start                                            End
=============== ====== ================================================ ==============================================
macro inputs    -0.122 g_lane[0].u_lane.u_hist.u_ram.u_macro/B_DOUT[12] g_lane[0].u_lane.u_hist.u_ram.u_macro/A_DIN[6]
lane forward    -0.332 g_lane[0].u_lane.u_hist.u_ram.u_macro/B_DOUT[12] g_lane[0].u_lane.u_hist.forward_word[1]/D
lane forward    -0.304 g_lane[0].u_lane.u_hist.u_ram.u_macro/B_DOUT[12] g_lane[0].u_lane.u_hist.forward_word[2]/D
lane forward    -0.301 g_lane[0].u_lane.u_hist.u_ram.u_macro/B_DOUT[12] g_lane[0].u_lane.u_hist.forward_word[3]/D
neighbour check -0.189 g_lane[2].u_lane.u_hist.u_ram.u_macro/B_DOUT[10] g_lane[2].u_lane.u_hist.report_bin[1]/D
neighbour check -0.179 g_lane[2].u_lane.u_hist.u_ram.u_macro/B_DOUT[10] g_lane[2].u_lane.u_hist.report_votes[3]/D
neighbour check -0.146 g_lane[0].u_lane.u_hist.u_ram.u_macro/B_DOUT[10] g_lane[0].u_lane.u_hist.report_layers[0]/D
march compare   -0.117 g_lane[0].u_lane.u_hist.u_ram.u_macro/B_DOUT[0]  u_march.fail_addr[0]/D
march compare   -0.087 g_lane[0].u_lane.u_hist.u_ram.u_macro/B_DOUT[0]  u_march.fail_addr[2]/D
march compare   -0.084 g_lane[0].u_lane.u_hist.u_ram.u_macro/B_DOUT[0]  u_march.fail_addr[3]/D
=============== ====== ================================================ ==============================================

Top:

==================== ====== ================================================== ================================================
Class                Slack  Start                                              End
==================== ====== ================================================== ================================================
macro inputs         -0.112 u_stereo.g_hist[0].u_hist.u_ram.u_macro/B_DOUT[13] u_stereo.g_hist[0].u_hist.u_ram.u_macro/A_DIN[8]
macro inputs         -0.057 u_stereo.g_hist[1].u_hist.u_ram.u_macro/B_DOUT[13] u_stereo.g_hist[1].u_hist.u_ram.u_macro/A_DIN[4]
macro inputs         -0.050 u_stereo.g_hist[0].u_hist.u_ram.u_macro/B_DOUT[13] u_stereo.g_hist[0].u_hist.u_ram.u_macro/A_DIN[9]
stereo march compare -0.268 u_stereo.g_hist[1].u_hist.u_ram.u_macro/A_DOUT[3]  u_bist_ctrl.u_stereo_march.fail_addr[19]/D
stereo march compare -0.240 u_stereo.g_hist[1].u_hist.u_ram.u_macro/A_DOUT[3]  u_bist_ctrl.u_stereo_march.fail_addr[12]/D
stereo march compare -0.239 u_stereo.g_hist[1].u_hist.u_ram.u_macro/A_DOUT[3]  u_bist_ctrl.u_stereo_march.fail_addr[14]/D
stereo histograms    -0.247 u_stereo.g_hist[1].u_hist.u_ram.u_macro/A_DOUT[14] u_stereo.g_hist[1].u_hist.report_layers[0]/D
stereo histograms    -0.240 u_stereo.g_hist[1].u_hist.u_ram.u_macro/A_DOUT[14] u_stereo.g_hist[1].u_hist.report_votes[1]/D
stereo histograms    -0.233 u_stereo.g_hist[1].u_hist.u_ram.u_macro/A_DOUT[14] u_stereo.g_hist[1].u_hist.report_bin[4]/D
hit buffer reads     -0.261 u_hit_buffer.u_x_bank.u_macro/A_DOUT[25]           u_hit_buffer.x_data_q[25]/D
hit buffer reads     -0.228 u_hit_buffer.u_x_bank.u_macro/A_DOUT[24]           u_hit_buffer.x_data_q[24]/D
hit buffer reads     -0.213 u_hit_buffer.u_x_bank.u_macro/A_DOUT[15]           u_hit_buffer.x_data_q[15]/D
sampled index        -0.422 u_hit_buffer.u_x_samples.g_lookup[1].high[0]/Q     u_hit_buffer.u_x_samples.lookup_end[13]/D
sampled index        -0.362 u_hit_buffer.u_x_samples.g_lookup[1].high[0]/Q     u_hit_buffer.u_x_samples.lookup_end[14]/D
sampled index        -0.342 u_hit_buffer.u_x_samples.g_lookup[1].high[0]/Q     u_hit_buffer.u_x_samples.lookup_end[16]/D
register read        -0.435 u_apb_bridge.acc_addr[8]/Q                         u_regs.acc_rdata[1]/D
register read        -0.400 u_apb_bridge.acc_addr[8]/Q                         u_regs.acc_rdata[4]/D
register read        -0.326 u_apb_bridge.acc_valid/Q                           u_regs.acc_rdata[16]/D
long wires           -0.112 u_seed_path.range_first[11]/Q                      u_stream.scout_address[0]/D
long wires           -0.110 u_seed_path.range_first[11]/Q                      u_stream.scout_proven[0]/D
long wires           -0.086 u_seed_path.range_first[11]/Q                      u_stream.scout_address[1]/D
==================== ====== ================================================== ================================================

Flat, in the router. The top's classes keep their paths within 10 ps of
the top's own listing, and the partition's repeat in every instance, so
only the worst instance of each is given:

=============== ====== ======================================================== ======================================================
Class           Slack  Start                                                    End
=============== ====== ======================================================== ======================================================
macro inputs    -0.130 u_part1/g_lane[0].u_lane.u_hist.u_ram.u_macro/B_DOUT[12] u_part1/g_lane[0].u_lane.u_hist.u_ram.u_macro/A_DIN[6]
lane forward    -0.343 u_part1/g_lane[0].u_lane.u_hist.u_ram.u_macro/B_DOUT[12] u_part1/g_lane[0].u_lane.u_hist.forward_word[1]/D
neighbour check -0.196 u_part1/g_lane[2].u_lane.u_hist.u_ram.u_macro/B_DOUT[10] u_part1/g_lane[2].u_lane.u_hist.report_bin[1]/D
march compare   -0.128 u_part1/g_lane[0].u_lane.u_hist.u_ram.u_macro/B_DOUT[0]  u_part1/u_march.fail_addr[0]/D
other           -0.182 u_part0/partition_index[0]/Q                             u_part0/g_lane[1].u_lane.hyp_step[5][19]/D
other           -0.163 u_part0/partition_index[0]/Q                             u_part0/g_lane[2].u_lane.hyp_step[1][19]/D
other           -0.161 u_part0/partition_index[0]/Q                             u_part0/g_lane[1].u_lane.hyp_step[1][19]/D
=============== ====== ======================================================== ======================================================

Paths across the partition boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No endpoint's worst failing path crosses the partition boundary, in the top
listing or in either flat listing. One crossing path fails but is hidden at
its endpoint: ``u_part3``'s BIST fail flag (``u_march.fail[2]``, the
partition pin ``bist_fail[2]``) reaches ``u_regs.acc_rdata[4]`` at -0.034
ns at the top, -0.031 ns in the router's flat timing and -0.027 ns in
OpenSTA's, while the worst path to that register, from
``u_apb_bridge.acc_addr[8]``, is listed at -0.400 ns. It belongs to register
read. The other crossing paths keep their slack at 8.000 ns:

=================================== ======== ========== =================================================
Crossing path, func, slow           Check    Slack (ns) Path
=================================== ======== ========== =================================================
Top into a partition, top level     setup    +0.045     u_reset_ctrl.u_core_reset_sync.stage2_q to
                                                        u_part2/rst_n
Top into a partition, flat (router) recovery +0.038     the same synchronizer to u_part2's
                                                        g_lane[2].u_lane.u_hist.slot_bin[0][5]
Top into a partition, top level     hold     +0.930     u_seed_path.low_next[3][1] to u_part1/scan_in[2]
Partition to the top, top level     hold     +1.362     u_part0/pk_busy to
                                                        u_sequencer.part_scrub_request
=================================== ======== ========== =================================================

The core reset's recovery into the partitions, a single-cycle check from
the synchronizer's last stage, is now the closest of these. It was +0.733
ns in the release's flat timing at 8.695 ns.

Timer differences
~~~~~~~~~~~~~~~~~

Both timers read the same netlists, parasitics and constraints, and annotate
the same drivers (1,961 unannotated, none partly). At 8.695 ns the router's
flat figures equal those of the release's flat timing logs in every mode and
corner. OpenSTA reads the slow corner within 1 ps of them and the fast
corner's setup 83 ps higher (+3.451 against +3.368 ns). That fast-corner
path is the same in both (``u_part3``'s ``forward_word[7]`` to
``scan_out[15]``), and only the clock pin that the output delay is
referenced to differs, because the constraints place the ports' budgets at
the clock's mean arrival and the two timers pick different registers for it.

At 8.000 ns the router lists 460 failing endpoints and OpenSTA 398. Every
endpoint of OpenSTA's listing is in the router's, whose slack there is on
average 8 ps worse in the partitions and 4 ps worse at the top (at most
16 ps worse, and 2 ps better at a few top endpoints). The router's delay
calculation adds a delay where inputs of a gate switch together (its delay
report names it), which OpenSTA does not model. Of the 62 endpoints that
only the router lists, 40 fail there by 12 ps or less (28 of them march
compare). The other 22 are the ``hyp_step`` endpoints of ``u_part0``. Along
``partition_index[0]`` to ``hyp_step[5][19]`` both timers show the same
cells, pins, input slews and loads, but the router adds up to 30 ps a gate
and reads -0.182 ns where OpenSTA reads +0.427 ns. The same path reads
+0.369 to +0.388 ns in ``u_part1`` to ``u_part3`` in the router, and
+0.427 ns in ``u_part1`` in OpenSTA. At the partition level the router
lists 68 failing endpoints against OpenROAD's 59, none of them ``hyp_step``.
Which of the two flat listings sign-off would follow was not checked; on
the levels sign-off agreed with OpenROAD to the picosecond in earlier runs
(timing-correlation: the flow's timing against sign-off's).

OpenROAD itself can't time the flat design: its flat link drops the
partition pins that the top's SPEF names, so ``read_spef -path`` finds no
``u_part0``, and its hierarchical link leaves 2,333 drivers unannotated and
reads the slow hold 16 ps away from the release.

Listing checks
~~~~~~~~~~~~~~

========================================================= ====================================================
Check                                                     Result
========================================================= ====================================================
Partition, func, slow, release 1.7's SDC (8.695 ns)       0 failing endpoints, worst setup +0.363 ns and hold
                                                          +0.432 ns, equal to ``timing: func slow setup 0.363
                                                          ns, hold 0.432 ns`` of the release log
Every level at 8.695 ns against the release logs          setup and hold equal in all 18 modes and corners
                                                          (levels in OpenROAD, flat in the router)
Partition, func, slow, period 7.000 ns                    853 failing endpoints (59 at 8.000 ns), worst
                                                          -1.332 ns, TNS -363.217 ns
Partition, func, fast, hold uncertainty 0.35 ns           3,335 failing hold endpoints, worst -0.155 ns
Every session: listing against the timer's own endpoint   equal in all 71 sessions of the run, one path an
violation count and TNS                                   endpoint
``make path-classes`` on the release build       the same 18 listings, byte for byte
Missing input (DEF, Liberty file, SPEF not set)           exit 1, each missing input named
========================================================= ====================================================

Partition area
~~~~~~~~~~~~~~

The partition's sign-off report of release 1.7 (``signoff/htf_part/
report.json`` of the release build, verdict PASS, whose ``build/part/
final.def`` hash a749923b is the DEF timed here) gives these figures:

=========== =============== ==================== ==============================
Figure      Name            Value                Size
=========== =============== ==================== ==============================
Cell area   cell_area_um2   273,675.024 um2
Utilization utilisation_pct 52.877 %
Die area    die_area_um2    860,297.76 um2       784.8 x 1,096.2 um
Macro area  macro_area_um2  172,561.6545 um2
Core area   core_area_um2   843,913.728 um2      775.2 x 1,088.64 um
=========== =============== ==================== ==============================

The report spells the utilization ``utilisation_pct``. The sizes are its
``die_width_um``, ``die_height_um``, ``core_width_um`` and
``core_height_um``.

What was not checked
~~~~~~~~~~~~~~~~~~~~

The listing keeps the worst path of each endpoint only, so a failing path
behind a worse one at the same register (as the BIST fail flag above) is
seen only through the boundary query. The typical corner was not timed,
since the release's checks time slow and fast alone. No sign-off run was
made at 8.000 ns.

Rounds at 8.000 ns
------------------

Each round ran the flow from the stage that its change touched, with eight
threads, and was judged by the own timing on the extracted layout
(``make timing-part``, ``make timing-top``, ``make flat-timing``); the
estimates at placement and after the tree are given where the round
stopped there. The partition reaches its routed database in under a
minute and the top in about ten.

============ ======= ======================================= ==================== ==========================================
Round        Commit  Change                                  Result               Cause found
============ ======= ======================================= ==================== ==========================================
constraints  b44a9ad the core clock at 8.000 ns, nothing     partition after the  the repair recovers much of the 0.695 ns,
                     else                                    tree +0.185 ns       but the read-data paths still bind
                                                             (estimate), 16,886
                                                             cells
macro-1      (trial) both macro gates fed by a size-8        macro pins at 0.94   the gate (0.32 ns) and the 620 um spine to
                     buffer at the clk port, each gate's     ns, registers at     six pins weighing 0.29 pF give back what
                     branch replaced by one size-16 buffer   0.95 ns: no lead,    the shorter tree saves; 0.30 ns of slew at
                                                             0.30 ns slew at the  the far pins would break sign-off's 150 ps
                                                             far pins             at typical. Not kept
macro-2      (trial) as macro-1 with a size-16 root buffer   macro pins at 0.90   the same; not kept
                                                             ns
macro-3      00b7b23 the gates keep the builder's branches   lead 0.34 ns at the  kept. Hold pads at the macro inputs fell,
                     and take clk from a size-16 buffer at   tree; partition      cells 16,886 to 16,652, 52.68% routed
                     the port; two size-8 buffers go ahead   routed +0.414 /
                     of the registers' tree root             +0.143 ns
top-lead-1   00b7b23 the top's SRAM branches balanced 0.35   top -0.075 ns, 5     the stereo histogram 1's report registers
             (0.35)  ns ahead of the registers' mean         endpoints (stereo    stand 0.3 ns before the top's mean, so
                                                             histogram 1, read    the lead over them was only 0.05 ns
                                                             data to report_bin)
top-lead-2   00b7b23 lead 0.55 ns                            top +0.066 / +0.122  the stereo neighbour check still binds,
                                                             ns, flat +0.064 /    at report_bin[0]
                                                             +0.070 ns
neighbour    39c536e the neighbour check's count compares    partition +0.367 /   kept; proved equal to the previous RTL
                     run beside its tag compares, which      +0.138, top +0.113 / (make equiv-part-before, exit 0), and the
                     select last                             +0.116, flat +0.113  top's synthesis equal to release 1.7's
                                                             / +0.051 ns          patched synthesis
============ ======= ======================================= ==================== ==========================================

The lane's forward leg, the march compare and the top's register read,
sampled index and strip wires needed no change of their own once the
macros led the registers: the early macro clock gave every read-data path
the lead, and the repair at 8.000 ns closed the rest. The lane keeps its
release 1.7 RTL, so R20's read order stands as it was.

After: the build of commit 39c536e
----------------------------------

``make path-classes`` on the routed build of commit 39c536e lists no
failing endpoint in any level, mode or corner (13 min, sessions side by
side with two sign-off runs). Worst slack of each, setup and hold, in ns:

============= ===== ====== ======= ======= ==============================
Level         Mode  Corner Setup   Hold    Worst setup path
============= ===== ====== ======= ======= ==============================
partition     func  slow   +0.367  +0.433  lane 0's read data into
                                           ``report_layers[1]``
                                           (neighbour check)
partition     func  fast   +1.896  +0.138
partition     mbist slow   +0.367  +0.433
partition     mbist fast   +1.896  +0.138
partition     shift slow   +15.394 +0.433
partition     shift fast   +18.015 +0.138
top           func  slow   +0.113  +0.426  the core reset synchronizer
                                           into ``u_part2/rst_n``
top           func  fast   +2.841  +0.116
top           mbist slow   +0.113  +0.426
top           mbist fast   +2.841  +0.116
top           shift slow   +10.266 +0.313
top           shift fast   +15.927 +0.090
flat          func  slow   +0.113  +0.425
flat          func  fast   +2.718  +0.077
flat          mbist slow   +0.113  +0.425
flat          mbist fast   +2.718  +0.077
flat          shift slow   +10.035 +0.247
flat          shift fast   +15.969 +0.051
============= ===== ====== ======= ======= ==============================

Every class of the before tables is empty: lane forward, neighbour check,
march compare, macro inputs, the stereo histograms and their march
compare, the hit buffer's reads, the sampled index, the register read and
the strip's wires. The top's next paths after the reset are the seed
path's ``range_end`` into the stream (+0.275 ns) and the sampled index
(+0.43 ns).

Clock plan (``make clock-plan``), late arrivals in ns:

========= ====== ============= ============================ ========================
Level     Corner Registers     Macros ahead of the mean     Port registers
========= ====== ============= ============================ ========================
partition slow   mean 1.216    0.331 to 0.400 (3 macros)    149, spread 0.116,
                                                            -0.052 to +0.065
partition fast   mean 0.539    0.140 to 0.181               spread 0.042
top       slow   mean 2.597    0.528 to 0.612 (4 SRAMs)     271, spread 1.718,
                                                            -1.510 to +0.208
top       fast   mean 1.191    0.223 to 0.269               spread 0.841
========= ====== ============= ============================ ========================

The partition's lead comes from the registers' tree, which starts two
size-8 buffers after the port while both macro gates hang on a size-16
buffer at it (``macro clock: 2 buffers ahead of the registers' tree, macro
pins at 0.861 ns, registers at 1.202 ns, lead 0.341 ns`` after the tree).
The partition's insertion delay rose from 0.85 to 1.18 ns, which the top
absorbs in its partition branches (0.34 to 0.89 ns of balance delay left).
The top's port registers count every ``clk`` register that an input port
reaches or that reaches an output, the test ports' among them, and their
spread is a listing, not a bar; sign-off's clock check on the registers of
port paths passed in the development run of the same build.

Area at 8.000 ns
~~~~~~~~~~~~~~~~

The partition, routed: 16,930 cells without fill, 52.78% utilization
(``make check-floorplan-part-routed``), within 51% to 53%, on release 1.7's
outline of 784.8 x 1,096.2 um (860,298 um2). No row was added and no spare
site given up. The tree trial on the same placement: 565 tree buffers with
the spare cells, 527 with every spare cell deleted before the tree; the
spare flops are tied and are no sinks, and no buffer drives spare cells
alone. Synthesis: 13,797 partition cells and, for the top, the count in
the release record.
