Top through routing (top-route-1)
=================================

The top was carried from placement (top-place-2) through its clock tree,
routing and GDS merge with the routed partitions, at 8 threads with the slow
and fast corners loaded.

The clock enters at the west pin. Three buffers at most 900 um apart take it
to the centre of the strip's north side, where a balanced split gives eight
taps. Each partition pin hangs on its own branch from the nearest trunk
buffer, with delay cells that bring the pin to the mean arrival of the top's
registers less that partition's insertion delay (0.864 to 0.869 ns, read
from its slow view). The five SRAM clock gates and the APB clock
multiplexer's clk input have their own branches, balanced the same way, and
the tree builder builds the local trees below the taps.

Two faults of the earlier stages showed on the way:

* The first route left 2,816 Metal1 violations, all supply rails that ended
  on the partitions' and SRAMs' obstructions, and rows, rails and vias in
  the channels. The tree stage now removes the channels' 921 rows and their
  rails and pulls rows back 1 um from every block.
* A first sign-off run found the trunk nets named like their buffer
  instances, so that sign-off read them with no wire load and 1.13 ns of
  latency. They are now named ``*_out``. The same run found a port buffer on
  ``hit_data[17]`` removed by repair; port buffers are put back after it.

================================ ================= =====================
Stage                            WNS / TNS slow    Hold slow / fast
================================ ================= =====================
placement                        +0.472 / 0        +0.073 / --
tree, before repair              +0.425 / 0        -0.090 / -0.053
tree, repaired                   +0.641 / 0        +0.441 / +0.150
global route, repaired           +0.670 / 0        +0.437 / +0.146
routed, extracted                +0.686 / 0        +0.449 / +0.146
sign-off, layout groups          +0.250 / 0        +0.130 / +0.060
================================ ================= =====================

Hold into the macros is met by delay (R9): address and data pins arrive
1.24 to 1.47 ns after the macro clock at slow, against Liberty holds of at
most 0.86 ns. The partitions' pins with their insertion delays land within
-0.03 to +0.06 ns of the top's register mean. In scan_mode the APB
registers are clocked at 1.834 ns against 1.875 ns for the core's (R8), and
the shift-mode report times capture through the bridge with positive hold
slack (worst 0.060 ns at fast, presetn removal at the APB reset
synchronizer).

Sign-off's placement, grid, macros, antenna, electrical, slack (72 of 72),
routing and clocks groups passed, and a separate deck run passed DRC (3 of
3) and LVS (12 of 12) in 29 minutes. The partition is a black box in the
decks, accepted from its own passing run; density was not checked. Global
route overflowed by one track on one edge in its first pass and by none
after repair; the router left no violation.

The TopMetal2 spacing check (``make check-tm2-top``) found 59 lines wider
than 5 um, none closer than 20 um to a neighbour over a 50 um run. A copy
with an 8 by 120 um line 3 um from a strap made it fail.

The placed top holds 50,857 cells of its own, against the 28,000 of the
top's limit; synthesis gave 42,271.
