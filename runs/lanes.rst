Cell count and the choice of LANES (lanes)
==========================================

The partition was synthesized at each accepted LANES with the flow's own
settings, and the top as it stood at top-area-2. Counts include macros;
the routed partition at LANES = 3 (part-route-1) grew by 19% over its
synthesis with scan, the tree and repair, and the same growth is applied to
the other two for the totals.

======= ================= ================== ======== ==================
LANES   Partition, synth  Partition, routed  Macros   Chip, routed est.
======= ================= ================== ======== ==================
2       9,592             about 11,400       12       about 88,000
3       13,878            16,459             16       about 108,000
4       17,845            about 21,200       20       about 127,000
======= ================= ================== ======== ==================

The chip totals take the top at about 42,000 cells after placement. LANES =
2 lands nearest the 78,000 cells of the requirements by count, but the
requirements also fix three lanes a partition, twelve lanes that vote one
vote a cycle, and 16 SRAMs, and the partition itself comes out at its
estimate of 16,000 cells. The excess is the top's, at about three times its
planned 14,000 cells (top-area). LANES stays at 3, and the top's size stays
an open item.
