APB writes at the fall of a core reset
======================================

Release 1.10 completed a write without effect when its setup phase started
at the first or second ``pclk`` edge after ``rst_n`` fell, although the
interface makes such a write after the reset. The bridge marked the access
as open at the reset at the edge after its synchronized copy of the reset
rose, which is the third edge after the fall, and by then those writes had
``apb_psel`` high too. The bridge now keeps the open state of the last two
edges and marks only an access that was open at the first edge after the
fall (commit aada0f8).

Bench
-----

The resets run ends with ``apb_reset_writes``: THRESH writes set up at
``pclk`` edges -2 to 7 around the fall, at four phases of the fall, each read
back after the reset, with one completion and no ``pslverr``.

==================================== =========== ===========================
Bridge                               pclk        Writes read back wrong
==================================== =========== ===========================
release 1.10                         20 ns       8 of 40 (edges 1 and 2)
release 1.10                         21 ns       8 of 40 (edges 1 and 2)
mend keeping three edges (not kept)  20, 21 ns   4 of 40 (edge 0)
mend keeping two edges               20, 21 ns   0 of 40
==================================== =========== ===========================

The 21 ns runs used ``+pclk_ns=21`` and ``+period_ns=8.000`` by hand. They
are not in the design file, since sign-off takes at most twelve bench runs.
The mutation run's simulator took ``apb_psel`` driven at a ``pclk`` edge at
that same edge, through the clock multiplexer, and dropped four writes set up
at edge 1, so the test drives its accesses 0.5 ns after the edge (commit
7f4b4d2).

Layout in development
---------------------

The top was laid out anew from synthesis on release 1.10's partition, in a
development build at THREADS=8 (commit f1d5f4f's files). The first attempt
failed in the clock tree: a gate of 16 sample flops spread so far that every
first-level buffer stood alone, and the hand-built branching split them
again without end (6,598,110 buffers). A pass that merges nothing now groups
by count alone.

====================== ================ ================
Figure                 Release 1.10     This layout
====================== ================ ================
Placement, slow WNS    +0.037 ns        -0.691 ns
After global route     --               -0.131 ns
Top timing, setup      +0.185 ns        +0.006 ns
Top timing, hold       +0.087 ns        +0.106 ns
Flat timing, setup     +0.102 ns        +0.005 ns
Flat timing, hold      +0.066 ns        +0.084 ns
Cells after route      82,991           83,921
Router violations      0                0
====================== ================ ================

The release 1.10 timing figures are sign-off's. This layout's are the
project's own timing and flat timing checks on sign-off's extraction, which
pass in every mode and corner. The worst path at placement is the hit
buffer's sample lookup, whose select bit the placement repair drove through
a chain of 16 buffers (2.6 ns) ahead of eight levels of AOI gates.

Checks run on main
------------------

Sign-off's function checks of the top (lock, design, bench, coverage and
mutants, commit 7f4b4d2) pass: all twelve bench runs, coverage 99.4% of
lines and 98.7% of branches, mutants 28 of 30 and 20 of 20 controls. The
bench runs took 70 s in all, over the 40 s that sign-off notes as slowing
its gate-level and mutation runs. The survivors are release 1.10's two: the
output merge's cand_valid left without reset, and an inverted term of the
stereo pass's stream_seen. On the development layout the own checks of the
top's scan shift (16 chains, 1,094 flops at most), the bridge's reset
structure, the routed floorplan, the spare sites (farthest cell 292.8 um),
the clock plan and the hit-to-vote latency on the RTL pass.

What was not run
----------------

Sign-off at either level, the other own checks, a clean build, hashes and
the hand-off views were not run on this layout, so release 1.11 is not built
and issue 37 stays open. The setup slack of +0.006 ns leaves no margin for a
difference between the own timing check and sign-off's.

Release 1.11 (runs/release-1.11.rst) carries the mend, with the sampled
index's window copies that restore the top's setup margin
(runs/lookup-copies.rst).

Writes at a core reset soon after an earlier reset
--------------------------------------------------

Read from rtl/htf_apb_bridge.sv at release 1.11, not run here. The bridge
marks a write as open at the ``pclk`` edge at which ``core_down``, its
two-stage copy of the handshake reset, rises. Either reset holds
``core_down`` high until two ``pclk`` edges after the handshake reset is
released, so a core reset that falls before then gives it no rising edge,
and a waiting write is made after that reset. This holds for a core reset
that falls before the fifth ``pclk`` edge after ``presetn`` rises, or before
the third ``pclk`` edge after the core's reset synchronizer releases, which
is two ``clk`` edges after ``rst_n`` rises; a synchronizer that resolves
late adds one edge. Issue 42 reports both cases at ``pclk`` 20.5 ns and
``clk`` 8.05 ns: a write of THRESH set up just after ``presetn`` rose, or
during an earlier core reset, reads back as written after the later core
reset.

The write that lands is the host's own, so the RTL is kept, and the
specification's Resets section now lets such a write count either way when
the core reset falls less than two ``clk`` cycles and six ``pclk`` cycles
after ``rst_n`` or ``presetn`` rose, a bound that holds with the late edge.
The bench runs no write at a core reset soon after an earlier reset.
