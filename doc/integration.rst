Integration notes
=================

Naivasha-HTF is handed to you as a hard block: the top level ``naivasha_htf``
with its four ``htf_part`` partitions and 16 SRAMs merged into one GDS. These
notes tell you what you receive, how to place, supply and clock the block,
how to run its test and BIST, and what is still open. The ports, word formats
and registers are in the Naivasha-HTF interface, and the behaviour in the
Naivasha-HTF specification.

What you receive
----------------

``make handoff`` builds every view from the final databases into
``build/handoff/`` and lists them, with the commit they come from, in
``MANIFEST.tsv``.

=============================== ==============================================
File                            Contents
=============================== ==============================================
naivasha_htf.gds                the top with the partitions and SRAMs merged
htf_part.gds                    the partition alone
naivasha_htf.lef                the top's abstract: pins, obstructions, and
                                the TopMetal2 straps as VDD and VSS pins
htf_part.lef                    the partition's abstract
naivasha_htf_{slow,typ,fast}    the top's timing views, one corner each
.lib
htf_part_{slow,typ,fast}.lib    the partition's timing views, one corner each
naivasha_htf_flat.v             the flat netlist of both levels
naivasha_htf_{slow,typ,fast}    the top's parasitics at each corner
.spef
htf_part_{slow,typ,fast}.spef   the partition's parasitics at each corner
naivasha_htf_{func,mbist,shift} plain constraints of the top, one mode each
.sdc
htf_part_{func,mbist,shift}.sdc plain constraints of the partition
pin_order.rst                   every port of both levels with its edge,
                                layer and position
mask_list.txt                   only with a metal-only change: the layers
                                of the top's GDS that it changed against
                                the released top, with their shape counts
=============================== ==============================================

Each timing view is written in a session with its corner alone, from
constraints without port drivers, so that the view holds the block's own
delays. The parasitics are extracted with the kit's rules and cut
resistances, and the slow and fast files carry 12% more and 12% less
capacitance than the typical one. The flat netlist is the partition's final
netlist followed by the top's, both written from the routed databases
without fill, tap or other cells that have no signal pin, so the SRAM macros
are its only undefined modules. The same two netlists run in the gate-level
simulations of sign-off. The plain constraints are written by the timer
from ``constraints/naivasha_htf.sdc`` and ``constraints/htf_part.sdc``,
which stay the source: they need neither an environment variable nor the
sign-off installation. The pin table is generated from the final DEF files
and checked against the order in the specification.

The GDS carries no seal ring and no metal fill. Add fill at the chip level.

Placement and supplies
----------------------

The block is 3,640 by 1,820 um. Place it with the link block against its
south edge, where the three buses sit west to east: candidates out, hits in,
seeds in, each LSB first with its handshake at its east end, on Metal4 every
3.36 um. APB, the clocks, the resets, scan and the BIST status pins are on the
west edge, on Metal3 every 4.2 um.

VDD and VSS are the only supplies. The top's grid ends in TopMetal2 straps,
10 um wide with 20 um gaps, across the whole die. Join your core ring to both
ends of every strap, at the west and the east edge: the IR-drop figures in the
README were computed with the grid fed there and nowhere else. The SRAMs'
VDDARRAY! is on VDD. Keep 5 um between your TopMetal2 ring and the straps
where they run side by side.

Clocks and resets
-----------------

``clk`` is the core clock, constrained at 125 MHz (8.000 ns), the speed
grade that main builds since release 1.8; it meets the required 115 MHz
(8.695 ns) as well. ``pclk`` is the APB clock, 50 MHz, asynchronous to
``clk``. Both enter on the west edge. The block
balances its own tree, so drive each pin from your tree's leaf level.

``rst_n`` resets the whole ``clk`` domain and ``presetn`` only the APB side
of the bridge and the synchronizers of the BIST status pins. Each is
asserted asynchronously and released through a two-stage synchronizer inside
the block. Hold each low for at least 100 ns with both clocks running. While
``rst_n`` is low or being released, ``hit_ready``, ``seed_ready`` and
``cand_valid`` are low, and an APB access waits.

Timing budgets
--------------

Every port budget counts from the mean clock arrival at the block's port
registers. The data buses take 3.5 ns outside the block against ``clk``, APB
and the BIST status pins 10 ns against ``pclk``, and the scan ports 20 ns in
shift at the 40 ns shift period. Inside the block, the partitions are timed
alone against these budgets, derived in the specification:

============================ ============ ============== =============== ==========
Partition ports              Modes        Input, max     Output, max     Input, min
============================ ============ ============== =============== ==========
bc_*, prm_*, pk_*, part_id   all          3.5 ns         3.5 ns          0.3 ns
bist_*                       all          5.5 ns         5.5 ns          0.3 ns
scan_*, scan_mode            func, mbist  3.5 ns         3.5 ns          0.3 ns
scan_*, scan_mode            shift        20 ns          20 ns           0.3 ns
============================ ============ ============== =============== ==========

Scan
----

Full scan has 16 chains, from ``scan_in[i]`` to ``scan_out[i]``. Chain ``i``
is top segment ``i`` followed by segment ``i mod 4`` of partition ``i div 4``.
Hold ``scan_mode`` high for the whole test and use ``scan_en`` to shift. In
``scan_mode`` the APB side runs from ``clk``, the reset synchronizers are
bypassed, the register clock gates are open while ``scan_en`` is high, and no
SRAM is clocked, so shift and capture both run on ``clk`` at up to 25 MHz. In
the final netlists of release 1.6 each chain holds 1,091 or 1,092 flops, 521 of
them in the partition's segment. The spare flops are on no chain.

Memory BIST
-----------

Start BIST by writing 1 to BIST_CTRL.START over APB. The core stops taking
hits and seeds, waits until every accepted seed has its record queued, and
then runs March C- on all 16 macros at once, through their own BIST ports.
When ``bist_done`` rises, read BIST_STATUS and BIST_CYCLES, and for each
macro ``m`` read BIST_RESULT_m: bit 31 is the fail flag, bit 9 the port and
bits 8:0 the first failing address. The interface's macro table gives, for
each ``m``, the instance, kind and ports. ``bist_fail`` stays high from the
first miscompare until the next start. A run takes 5,133 core cycles by
BIST_CYCLES once the core has drained.

Spare cells
-----------

From release 1.6 both levels carry spare cells for metal-only changes. The
flat netlist, the GDS and the DEF of each level hold them. They carry no
function: every spare input is tied low through a tie cell of its own site,
their outputs are open, and the spare flops have their clock and reset tied
and are on no scan chain. You can recognize them by name: every spare
instance is ``spare_<site>_<kind>_<copy>``, and its ties' nets are
``spare_<site>_low_<n>``, so a pattern of ``*spare*`` finds them in either
level (in the flat netlist under ``u_part0`` to ``u_part3`` for the
partitions). Keep them when you compare netlists, count cells or run
checks that flag constant outputs or unread cells. Each site holds 29 cells
of 413.7 um2, and the Naivasha-HTF specification (section Spare cells and
metal-only changes) gives their mix, their places and how a metal-only
change uses them.

Release 1.7 and ECO 1
---------------------

Release 1.7 is release 1.6 with ECO 1, a metal-only change of the top that
adds STATUS [5] X_OVERFLOW and [6] UV_OVERFLOW (Naivasha-HTF interface, APB
registers). Software that reads STATUS sees the two sticky bits set by
delivered records with an overflow flag and clears them by writing 1, as it
clears MISMATCH. Release 1.6 reads 0 in these bits, so code that masks them
works with both.

If you hold release 1.6's database, this is what changes:

* The top's GDS differs from release 1.6's in Metal1 to Metal5 and Via1 to
  Via4 alone, as ``mask_list.txt`` lists: every base layer, the cells and
  their places, the pins, the outline and the TopMetal1 and TopMetal2
  grid are as released, so only those nine masks are made again.
* 17 of the top's spare cells now carry the function, in sites 4, 13 and
  42; the specification's section on ECO 1 lists them. Keep them, like the
  other spares, in every netlist comparison.
* The two spare flops are on scan chains 2 and 4, which grow from 1,091 to
  1,092 flops; the 16 chains now hold 1,091 or 1,092 flops.
* The top's abstract, timing views, parasitics, flat netlist and plain
  constraints are written from the ECO's layout. The pins, the pin order and
  the port budgets are unchanged.
* The partition is unchanged: its GDS, abstract and timing views are
  release 1.6's, equal by hash.

Release 1.8, the 125 MHz grade
------------------------------

Release 1.8 closes the block with ``clk`` at 8.000 ns in func and mbist,
with release 1.7's function and cycle counts and release 1.7's floorplan.
If you hold release 1.7, this is what changes:

* The clock period. ``naivasha_htf_func.sdc`` and ``naivasha_htf_mbist.sdc``
  create ``clk`` at 8.000 ns; ``pclk`` (20 ns), the shift period (40 ns),
  the uncertainties (0.26 ns setup, 0.05 ns hold), the 5% derates and the
  8.0 ns bounds of the resets and crossings are unchanged.
* The budgets. The block's port budgets in ns are unchanged (3.5 ns outside
  on the data buses, 10 ns on APB and the BIST status pins, 20 ns on scan in
  shift); at 8.000 ns they leave 4.24 ns inside the partition for a data
  port and 2.24 ns for a BIST port (specification, Port budgets).
* STATUS [6:5]. X_OVERFLOW and UV_OVERFLOW are now in the RTL and the
  netlist, built from ordinary cells, and no longer a metal-only change:
  every spare site of both levels is free again. Their behaviour is release
  1.7's (interface, APB registers).
* The layouts. Both levels are placed and routed anew on release 1.7's
  outlines, rows, channels, pins, pin order and macro places. Each macro is
  clocked ahead of the registers that read it (0.35 ns planned in the
  partition, 0.55 ns at the top), so the partition's clock insertion delay
  is about 1.18 ns at the slow corner where release 1.7's was 0.85 ns; the
  top's tree allows for it, and the timing views carry it.
* The views. GDS, abstracts, timing views, parasitics, the flat netlist and
  the plain constraints of every mode are written from release 1.8's
  layouts; the mask list, which only a metal-only change has, is no longer
  among them.
* Release 1.7's 115 MHz database rebuilds from commit c53a831 with ``make
  signoff``, equal to its hashes in runs/ (README, Release 1.7).

Release 1.9, repairs
--------------------

Release 1.9 is release 1.8 with the faults of design review R22 to R28
mended, at the same clock, outlines, pins and pin order. If you hold release
1.8, this is what changes:

* APB under a core reset. ``apb_pready`` stays low at every ``pclk`` edge
  while ``rst_n`` is low or being released. A read that a core reset
  overlaps is answered after the reset with the values after reset, and a
  write open when the reset begins completes after it without effect, so
  software that writes configuration around a core reset must write it again
  afterwards (interface, When requests meet).
* The BIST run request from the top to each partition's ``bist_run`` is now
  timed in func and mbist. In the hand-off's constraints it is a path like
  any other, within the partition's 5.5 ns budget for ``bist_*``.
* The stereo pass and the lanes' hit counts. Seeds keep release 1.8's cycle
  counts where their stereo reads start in stereo layer 0 and no longer take
  longer when they start later. LANE_HITS_k now equals CNT_WINDOW after a
  counter clear during a stream.
* The layouts. Both levels are placed and routed anew on release 1.8's
  outlines, rows, channels, pins, pin order and macro places; the top holds
  about 3,300 more cells for the stereo pass's predictions and range
  lookups.
* Release 1.8 rebuilds from commit 753cc98 with ``make signoff``, equal to
  its hashes in runs/.

Release 1.10, layouts
---------------------

Release 1.10 is release 1.9's RTL and constraints with both levels laid
out anew, at the same clock, outlines, rows, channels, pins, pin order and
macro places. If you hold release 1.9, this is what changes:

* The partition's clock tree is balanced with no skew on purpose, in 339
  buffers where release 1.9's had 710. Its insertion delay at the slow
  corner is 1.14 ns by sign-off's figure, and its ports' registers stand
  within 0.04 ns of its registers' mean; the timing views carry both.
  Each partition draws 15.83 mW on the workload where release 1.9's drew
  17.96 mW.
* The spare sites of both levels stand in new places and in new numbers,
  12 in the partition and 50 at the top, each complete, with every cell
  within the reach. A metal-only change planned on release 1.9's sites
  must be planned again on these (specification, Spare cells and
  metal-only changes).
* The top's own cells grew by about 3,000 buffers of the setup repair
  after global routing, and its setup slack at the slow corner rose from
  +0.136 to +0.185 ns.
* Release 1.9 rebuilds from commit 5e311cd with ``make signoff``, equal to
  its hashes in runs/.

Release 1.11, APB writes at a reset
-----------------------------------

Release 1.11 changes the top's RTL against release 1.10 and keeps its
partition, whose files are equal by hash, with the same clock, outlines,
rows, channels, pins, pin order and macro places. If you hold release 1.10,
this is what changes:

* A write whose setup phase starts after ``rst_n`` falls is made after the
  reset, where release 1.10 dropped such a write when it started at the
  first or second ``pclk`` edge after the fall (design review R29). A write
  open when the reset begins still completes without effect, except in the
  cases in which the specification's Resets section lets it count either
  way, so software must still write that register again after the reset.
* Each lookup port of the sampled index keeps four copies of its window.
  The top has 300 more flops (9,449), so its 16 scan chains hold 1,111 to
  1,113 flops each, and its setup slack at the slow corner rises from
  +0.185 to +0.240 ns.
* The top was laid out anew, so its spare sites stand in new places: 47
  sites, each complete, with every cell within the reach. A metal-only
  change planned on release 1.10's top sites must be planned again.
* Release 1.10 rebuilds from commit f2aa39d with ``make signoff``, equal to
  its hashes in runs/.

What is open
------------

The README's table gives the state of every target with the run that
measured it, and ``signoff/pending`` lists each open item with its figure and
cause. Read both before you sign off the chip.
