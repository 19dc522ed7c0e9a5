top-reset: reset trees, the ECO stage's report and workload power
==================================================================

The top releases its core reset through the synchronizer
u_reset_ctrl.u_core_reset_sync, whose output reaches 7,009 registers of the
top and the rst_n pins of the four partitions, and its APB reset through
u_reset_ctrl.u_apb_reset_sync, which reaches 70 registers of the APB side.
The runs below are of commit 7bd595d on the release 1.2 partition, whose
netlist, GDS and views stayed byte-identical. The figures come from ``make
reset-top``, ``make timing-top``, the ECO stage's log and ``signoff run
signoff/naivasha_htf.toml --only slack,electrical`` (both checks passed).

Reset distribution
------------------

In release 1.2 nothing planned the reset nets. Timing-driven placement and
repair buffered them as they buffer any net of high fanout, and left the
core reset as a chain of 7 to 32 cells from the synchronizer, most of them
buf_1 and buf_2 (rebuffer and load_slew cells), with 6.1 ns of insertion at
the slow corner. The partitions' rst_n pins hung behind a buf_8 that was
the fourteenth cell of that chain.

Placement now hangs each reset's registers and partition pins on one net
behind a root buffer beside its synchronizer, keeps that net through global
placement, and builds a balanced tree on it with the tree builder once the
sinks stand, before any repair (at most eight sinks a leaf, 0.2 ns slew at
the leaves). The trees are kept from later repairs. The root buffers pass no
timing during global placement, since the unbuffered net showed the placer
a recovery miss of 121 ns and its timing weights followed that miss alone.
The core path now runs through the synchronizer's inverter, the scan bypass
multiplexer, an inverter and two buffers that repair put on the root net
(which also feeds logic), then the root buffer and five levels of the tree:
one sg13g2_buf_8, 5 sg13g2_buf_2, 19 sg13g2_buf_2 and 2 sg13g2_buf_4, 140
sg13g2_inv_2, and 881 leaves (530 sg13g2_inv_2, 347 sg13g2_inv_4, 4
sg13g2_inv_1).

Core reset in func, from the synchronizer's output:

================================= ================ ================
Figure                            release 1.2      this run
================================= ================ ================
Cells to a register or partition  7 to 32          11 at every sink
Cells in the distribution         1,554            1,054
Insertion delay, slow (ns)        1.045 to 6.132   2.833 to 3.286
Insertion delay, fast (ns)        0.410 to 2.362   1.075 to 1.255
Recovery slack, slow (ns)         +1.602           +4.504
Recovery slack, fast (ns)         +5.800           +6.868
Removal slack, slow (ns)          +1.232           +2.381
Removal slack, fast (ns)          +0.421           +0.848
Setup slack at rst_n, slow (ns)   +0.591           +1.542
Hold slack at rst_n, fast (ns)    +1.145           +1.263
================================= ================ ================

Sign-off agrees: recovery/func/slow is +4.5042 ns (+1.6016 ns in release
1.2) and recovery/func/fast +6.8682 ns (+5.7998 ns).

The APB reset had the same kind of chain on a smaller scale, 1 to 6 cells of
buf_1 and buf_2 in front of its 70 registers. It now has the bypass
multiplexer, a root sg13g2_buf_4 and two levels of sg13g2_inv_2 (2 and 13
cells) at every register. Its worst removal did not move, because it lies
at the APB bridge's acknowledge synchronizer, whose reset is apb_rst_n AND
core_rst_n through a gate that belongs to neither tree:

================================= ================ ================
APB reset in func                 release 1.2      this run
================================= ================ ================
Cells to a register               1 to 6           4 at every sink
Insertion delay, slow (ns)        0.357 to 1.648   0.777 to 0.837
Insertion delay, fast (ns)        0.148 to 0.668   0.303 to 0.332
Recovery slack, slow (ns)         +17.407          +18.298
Removal slack, slow (ns)          +0.837           +0.811
Removal slack, fast (ns)          +0.298           +0.296
================================= ================ ================

Timing of the top
-----------------

The first layouts with the trees passed timing but missed release 1.2's
setup slack: func setup at the slow corner fell to between -0.65 and +0.49
ns from run to run, always on long read paths into the APB read data
register or the merge, many of them from the partitions' BIST status
outputs. Three more changes brought it back. Each partition output that
drives a load has a kept sg13g2_buf_4 under its pin (372 buffers), because
the pin alone drove up to 0.27 pF with 3.2 ns of delay. The route stage
gives the slow and fast corners' layer capacitance the extraction's scales
of 1.12 and 0.88, which its global-route estimates had left out (+0.059 to
+0.619 ns). The ECO stage repairs loads with a 12% capacitance margin,
because one buffer ended at 301 fF against its 300 fF limit at the slow
corner. Worst slack per mode from sign-off, setup with recovery and output
paths, hold with removal and output paths:

============== ============== ============== ============== ==============
Mode, corner   Setup, 1.2     Setup, now     Hold, 1.2      Hold, now
============== ============== ============== ============== ==============
func, slow     +0.501         +0.619         +0.391         +0.388
func, fast     +3.500         +3.508         +0.132         +0.125
mbist, slow    +0.501         +0.619         +0.391         +0.388
mbist, fast    +3.500         +3.508         +0.132         +0.125
shift, slow    +9.370         +11.502        +0.279         +0.380
shift, fast    +15.541        +16.455        +0.071         +0.106
============== ============== ============== ============== ==============

Sign-off's figures are setup_slack_ns=0.6193 and hold_slack_ns=0.10648
(0.50109 and 0.070789 in release 1.2). Hold in func and mbist at the fast
corner is 7 ps lower than in release 1.2, on a register-to-register path
of the X index. ``make flat-timing``, on both levels' final netlists,
passed in every mode and corner with func setup +0.526 ns (+0.501 ns in
release 1.2) and hold at worst +0.083 ns in shift at the fast corner
(+0.040 ns). ``make scan-sim-top`` shifted every bit through all 16 chains
(964 or 965 flops) on the final netlist, with the partition output buffers
in the chains' paths.

The ECO stage's report
----------------------

The ECO reads func, mbist and shift in one session. Each mode's port
budgets take a reference register near the clock's mean arrival, picked over
every scene that has its clocks when the mode's constraints are read, so
func and mbist got a reference that depended on the read order. The session
also timed every mode on nominal wires. On release 1.2 its report therefore
differed from the per-mode one:

============== ============== ============== ==============
Release 1.2    ECO session    timing-top     sign-off
============== ============== ============== ==============
func, slow     +0.611         +0.501         +0.501
func, fast     +3.414         +3.500         +3.500
shift, slow    +9.699         +9.370         +9.370
shift, fast    +15.366        +15.541        +15.541
============== ============== ============== ==============

The session now reads shift first, as before, so that shift's budgets come
from its own scenes, repairs hold in shift and reports only shift's hold on
its nominal wires. It uses func and mbist to refuse a delay cell at an end
whose setup slack there is under the cell's delay and 0.5 ns. The stage's
report is now made after the repair: the ECO's DEF is extracted as for
``make timing-top``, and each mode and corner is timed in a session of its
own. Its hold margin had been passed in seconds to a command that takes ns,
which made it zero; it is 0.1 ns now. In this run the stage added four
delay cells at the APB synchronizer's RESET_B pins and resized or added 21
cells for load:

============== ======================== ======================== ========================
This run       ECO stage report         timing-top               sign-off
               setup / hold (ns)        setup / hold (ns)        setup / hold (ns)
============== ======================== ======================== ========================
func, slow     +0.619 / +0.388          +0.619 / +0.388          +0.6193 / +0.3877
func, fast     +3.508 / +0.125          +3.508 / +0.125          +3.5079 / +0.1250
mbist, slow    +0.619 / +0.388          +0.619 / +0.388          +0.6193 / +0.3877
mbist, fast    +3.508 / +0.125          +3.508 / +0.125          +3.5079 / +0.1250
shift, slow    +11.502 / +0.380         +11.502 / +0.380         +11.502 / +0.3803
shift, fast    +16.455 / +0.106         +16.455 / +0.106         +16.455 / +0.1065
============== ======================== ======================== ========================

The stage's report failed the stage, as it should, on one intermediate
layout whose func setup was -0.649 ns.

Workload power
--------------

``make power-workload`` simulates the bench's workload test on the top's
synthesis netlist with the partitions from their RTL, without delays, cuts
the VCD to the window from the APB write that sets CTRL.RUN to the next APB
read, and times it in OpenSTA at the typical corner without parasitics,
against a copy of the cell Liberty made under build/power whose default
internal power groups leave out the conditioned states. The bench passed,
and every one of the 168,209 pins was annotated. It took 42 seconds::

  workload window: closed after 6573 clk cycles, 57.159 us
  power: top's own cells 18.704 mW (internal 18.300 mW, switching 0.3952 mW, leakage 8.27 uW)
  power: whole netlist 20.730 mW, boxes 2.026 mW, reports in build/power/reports

The figure counts the top's own cells without the partitions and SRAMs, as
in the top-area run record, whose after column (15.50 mW) the same timer
step gives again from its scratch inputs.

Sign-off without DRC
--------------------

A sign-off run of the top with every check but drc and record then passed
28 checks, among them equiv, rtl, lvs, gatesim, crossings, structure,
clocks and mutants, in 10.5 minutes. The lock check failed, because the
locked limits of the top changed after release 1.2 and this branch, which
starts from the release, does not carry the new copy (main has it since
d41750d). Against release 1.2 the cell area grew from 909,930 to 922,330
um2 (+1.4%, mostly the 372 partition output buffers), and sign-off's power
went from 100.56 to 100.25 mW.

Not checked
-----------

The DRC deck and the record check did not run on this layout, nor did the
partition's sign-off, whose inputs did not change. The reset report follows
a reset through buffers, inverters and the bypass multiplexer only, so the
two registers behind the acknowledge synchronizer's gate count for recovery
and removal but not for levels and insertion.
