Partition through routing (part-place-1, part-route-1)
======================================================

The partition was placed on a core of 775.2 by 1,152.9 um, sized from the
first synthesis: 216,000 um2 of cells, plus the scan swap, plus 18% for the
tree and repair, at 52% beside the three lane macros. Placement reached 49%
with WNS +0.40 ns at slow. The worst paths all run from a lane macro's port
A read data, 5.4 ns after the clock, through the neighbour compare into the
report registers.

The tree builder chained buffers to 15 to 22 levels and 1.6 to 1.9 ns of
latency at the buffer distances of 160 and 200 um, so the tree uses 400 um,
which gave 9 levels, 0.85 to 0.96 ns of latency and 113 ps of skew. Global
route overflowed by one to three tracks at the west edge of the macro column
beside lane 0 with layer adjustments of 0.65 and 0.5 on Metal2 and Metal3;
0.4, 0.3, 0.15 and 0.15 on Metal2 to Metal5 route with no overflow, though
that spot stays at 90 to 94% of its capacity.

Hold into the macros is met by delay, as review finding R9 asks. The first
tree's reports at slow and fast had the worst macro-pin hold slack at 0.51
and 0.20 ns before repair. After routing, every macro input arrives at least
1.17 ns after the macro clock at slow and 0.48 ns at fast, against Liberty
holds of at most 0.86 and 0.36 ns.

A first sign-off timing run failed electrical/port_buffers on bist_run and
scan_en, because placement's repair had removed the port buffers. The tree
stage now puts one buffer back on each such input and marks it don't-touch.

======================= ======= ======= ====== ======= =========
Stage                   WNS ns  TNS ns  Hold   Hold    Cells
                                        slow   fast
======================= ======= ======= ====== ======= =========
placement               +0.514  0       0.494  --      --
tree, before repair     +0.467  0       0.361  0.119   16,328
tree, repaired          +0.597  0       0.431  0.150   16,333
global route            +0.628  0       0.363  0.112   16,395
routed, extracted       +0.475  0       0.428  0.147   16,459
sign-off timing         +0.487  0       0.152  (both)  16,459
======================= ======= ======= ====== ======= =========

Sign-off on that database (``--only slack,electrical,clocks,routing,antenna``
and ``--only drc,lvs``) passed every item: clock latency 0.92 ns, skew 79 ps,
port skew 47 ps, clock slew 64 ps, no router violation, no antenna
violation, DRC clean with the extra rules and LVS clean. The lane macro is a
black box in both decks, and density was not checked.
