Repairs of release 1.8
======================

Seven faults of release 1.8 broke the requirements or the specification
(design review R22 to R28). Each was mended at its cause, and each has a
test of the project's own testbench or, where a zero-delay simulation cannot
show it, a check of the netlist's structure or of the timing reports. Both
levels were then placed and routed anew and signed off (runs/release-1.9.rst).

Causes and fixes
----------------

LANES = 2. The top instantiated its four partitions without passing LANES,
so each kept three lanes numbered 3p + h behind the top's window of
N = 4 * LANES, and its BIST ports were wider than the top's slices. The top
and the partition now read the lane count from the build macro HTF_LANES, so
they cannot differ. At LANES = 3 the netlist is unchanged.

APB side and core reset. The core reset reached the APB side only through
the asynchronous clear of the acknowledge synchronizer, which could not take
back an answer already registered, and whose fall could come inside the
setup window of the registers that answer_load feeds. The APB side now takes
the core reset through a reset synchronizer of its own, which clears the
whole handshake, the answer and apb_pready at once and releases them at an
apb_clk edge. A read that the reset overlaps is made again after it; a write
open when the reset begins completes after it without effect, which keeps
the interface's rule that the access completes with the register values
after reset and the resets run's check of a write just before a reset.

APB reset alone. presetn cleared the request's address, data and direction
while the core side could be loading them. They now have no reset and load
only in the APB side's idle state, while the request is low.

Admission margin. The closing count allowed four halves left in the last
layer, but a layer that starts at an odd address with its first window hit
in that single half has the word behind it read again, which idles a launch
cycle. Three halves are now allowed while such a word is unread.

Stereo reads in later layers. The stereo pass predicted one layer a cycle
and looked up each layer's range in two cycles through one region port, so
every empty layer before the first read cost two cycles. It now predicts
three layers a cycle and looks up all six ranges at once from per-layer
selects of the coarse index, and reads run back to back across layers. The
cost is about 3,300 cells at synthesis (60,146 to 63,415).

Counter clear. The lanes' counts restarted when the clear word had crossed
the parameter bus, which waits behind seed parameter words, while
CNT_WINDOW restarts at the write. The clear is now sent in the cycle after
its write when the bus is free, which reaches the counters with the write
cycle's hit beat, and a clear that waits carries the number of hit beats
broadcast meanwhile, from which the lanes restart. Priority on the bus was
not possible, because a seed's last parameter word lands one cycle before
its start beat copies it.

BIST run request. Case analysis held part_run at the top and bist_run at the
partition constant in func and mbist, which selected nothing and only took
the request's path out of timing. It is now timed in every mode.

Before and after
----------------

The "before" column is release 1.8's RTL or layout; the "after" column is
release 1.9 (commit 5e311cd, the same RTL, bench and scripts as the release
run's).

============================ ============================ ==========================================
Check                        Release 1.8                  Release 1.9
============================ ============================ ==========================================
lanes (LANES = 2)            hyp 8, x_bin 133, 6 layers,  hyp 1, x_bin 121, 4 layers, 4 votes
                             6 votes; 3 errors
apb_core_reset               22 errors: apb_pready high   0 errors
                             with rst_n low, CNT_SEEDS
                             read 1 after the reset
make bridge-resets           FAIL, 66 findings            PASS
admission, least margin      4 cycles (assertion fails)   5 cycles
stereo_layers, workload      123 cycles                   113 cycles
seed, reads in layer 5
stereo_layers, slowest X     130 cycles                   120 cycles
layouts, reads in layer 5
stereo_layers, short seeds   up to 120 cycles             up to 92 cycles
queued for the stereo pass
counter_clear                120 errors                   0 errors
make bist-run-paths          untimed in func and mbist    partition setup +1.217 ns, hold +0.440 ns;
                                                          top setup +3.227 ns, hold +0.253 ns
============================ ============================ ==========================================

Items that no zero-delay simulation shows
-----------------------------------------

The reset structure of the bridge was checked on the netlists with
``make bridge-resets`` (scripts/report_bridge_resets.tcl), which lists every
handshake and request register of the bridge with the sources of its reset
as the timing graph of func sees them, and reports the recovery and removal
into apb_pready. On this release's synthesis and final layout every handshake
register takes its reset from ``u_handshake_reset_sync`` alone, and the 29
request registers (the 16 data bits above every register are removed by
synthesis) have none. On release 1.8's synthesis the same check fails with 66
findings: the handshake registers are reset from the APB reset synchronizer
alone, the acknowledge synchronizer also from the core reset synchronizer,
and the request registers from the APB reset synchronizer. On the final
layout the recovery into apb_pready from the bridge's synchronizer has
18.474 ns of slack and the removal 1.061 ns, at the slow corner.

The crossing entries of the top's sign-off configuration state the new
structure, and sign-off's crossings check passes with them (runs/release-1.9.rst).

The BIST run request was checked with ``make bist-run-paths``, which reports
the worst setup and hold path through ``u_bist_ctrl.part_run`` at the top and
``bist_run`` in the partition, in func and mbist at both corners, and fails
on an untimed or negative path. Its worst paths, from the development
build, which equals the release's by hash:

::

  bist run htf_part: func slow   bist_run  setup 1.217  bist_run -> bist_request$_DFF_PN0_/D
                                           hold  0.846
  bist run htf_part: func fast             setup 1.878, hold 0.440
  bist run naivasha_htf: func slow  u_bist_ctrl.part_run  setup 3.227  -> u_part3/bist_run
                                                          hold  0.903
  bist run naivasha_htf: func fast                        setup 6.228, hold 0.253 -> u_part0/bist_run

mbist gives the same figures. The same script with release 1.8's
constraints on the same layouts reports both nets untimed in func, which
the target fails. Flat timing runs with the top's constraints, which no
longer hold part_run, so the request is timed flat as well, and the release
run's flat timing has no negative slack.

What was not checked
--------------------

* The issue's variant of the admission fault with a long layer before the
  four hits was not reproduced: the bench's variants give 6 to 8 cycles on
  release 1.8. The count's argument covers it, not a failing test.
* The issue's 27-word seed layout is not known exactly; the bench's has
  the same window hits a layer and gives 116 and 123 cycles on release 1.8
  where the issue names 121 and 128.
* The two-lane top is built and run in simulation only (make bench-lanes2);
  no two-lane layout is made.
* The clear count of three bits relies on a waiting clear seeing at most
  seven hit beats, since the seed path sends its words in seven cycles and
  seeds are accepted at least eight apart; an assertion in the stream
  checks it in every run, and it was seen to fail on a copy with a lower
  limit.
