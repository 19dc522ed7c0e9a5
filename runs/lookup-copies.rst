Window copies of the sampled index (copies-top-1)
=================================================

The development layout of the APB bridge mend (run apb-top-1, commit
f1d5f4f) closed the top with +0.006 ns of setup at the slow corner. Its
worst path at placement, -0.691 ns, ran from bit 2 of a lookup port's upper
window bound in the sampled index to the port's sampled end. That bit fed
the compares of all 128 samples, about 250 inputs spread over the sample
array, which spans about 900 by 1,350 um. The placement repair buffered the
net as a chain of 16 large buffers (2.6 ns) ahead of the compare chain::

    u_hit_buffer.u_x_samples.g_lookup[0].high[2]$_DFFE_PP0P_/Q  0.33
    rebuffer781/X (sg13g2_buf_8) ... rebuffer18898/X (sg13g2_buf_16)
                                                               2.94
    u_hit_buffer.u_x_samples.lookup_end[4]$_DFF_PP0_/D          8.07
    slack (VIOLATED)                                           -0.69

Release 1.10's layout of the same logic had met this path with +0.23 ns at
placement through five levels of small buffers, so the margin depended on
how the repair happened to build one net of 250 loads.

The change
----------

Commit 0d1794e gives each lookup port four copies of its window bounds and
its two sample bounds, one copy for each group of 32 samples. A copy feeds
only its group's compares, so a window bit drives about 64 inputs, and the
placer can keep each copy near its group. Synthesis keeps every register,
so the copies stay apart. The top gains 300 flops (9,449).

Results
-------

Both layouts are development builds at THREADS=8 on release 1.10's
partition. The timing rows after the ECO are the project's own timing and
flat timing checks on OpenROAD's extraction of the routed layout.

=============================== ================ ================
Figure                          apb-top-1        copies-top-1
=============================== ================ ================
Placement, slow WNS             -0.691 ns        -0.101 ns
Sample lookup at placement      -0.691 ns        +0.095 ns
After the tree                  +0.094 ns        +0.315 ns
After global route repair       -0.131 ns        +0.075 ns
After detailed route repair     -0.025 ns        +0.200 ns
Top timing, setup / hold        +0.006 / +0.106  +0.240 / +0.083
Flat timing, setup / hold       +0.005 / +0.084  +0.240 / +0.060
Cells after route               83,921           83,321
Router violations               0                0
=============================== ================ ================

The worst path at placement is now a histogram read of the stereo pass
(-0.101 ns), which the tree and the route repairs close, and the worst path
of the routed top is the APB register read from ``u_apb_bridge.acc_addr``
to ``u_regs.acc_rdata`` (+0.240 ns).

Checks run
----------

Sign-off's function checks of the top (lock, design, bench, coverage and
mutants) pass on commit 0d1794e: coverage 99.4% of lines and 98.7% of
branches, mutants 28 of 30 and 20 of 20 controls, with release 1.10's two
survivors. The bench runs took 89 s in all, beside two layout runs. On the
development layout every own check of the top passes: timing, flat timing,
scan shift (16 chains of 1,111 to 1,113 flops), unknown values after reset,
hit-to-vote latency, the scan enable tree, the synthesis netlist proved
against the RTL, both floorplan checks, spare sites, TopMetal2 spacing,
spare marks, clock plan, failing endpoints by class, the bench runs at
LANES = 2, the bridge's reset structure and the BIST run request's paths.
A clean build of the same commit (run hashes-1.11) gave the same 18 files
by hash, and its partition files equal release 1.10's.
