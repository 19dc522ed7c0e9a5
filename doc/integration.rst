Integration notes
=================

Naivasha-HTF is handed to chip integration as a hard block: the top level
``naivasha_htf`` with its four partitions merged into one GDS. This page
tells you what you receive, how to place and connect the block, and what is
still open. The ports, word formats and registers are in the Naivasha-HTF
interface, and the behaviour in the Naivasha-HTF specification.

Views
-----

``make handoff`` collects the views in ``build/handoff/``:

========================= ===================================================
File                      Contents
========================= ===================================================
naivasha_htf.gds          the top with the partitions and SRAMs merged
htf_part.gds              the partition alone
htf_part.lef              the partition's abstract
htf_part_slow.lib,        the partition's timing views at the slow, typical
htf_part_typ.lib,         and fast corners, each written in a session of its
htf_part_fast.lib         own from constraints without driving cells
naivasha_htf.v,           the final netlists of both levels
htf_part.v
naivasha_htf.spef,        parasitics extracted from the final layouts
htf_part.spef
naivasha_htf.sdc,         the constraints of both levels; each reads
htf_part.sdc              ``SIGNOFF_MODE`` (func, mbist or shift)
========================= ===================================================

The GDS carries no seal ring and no fill. Add metal fill at the chip level.

Placement and supplies
----------------------

The die is 3,640 by 1,820 um. The link block abuts the south edge, where the
three buses sit in the pin order of the Naivasha-HTF specification
("Floorplan"). APB, clocks, resets, scan and the BIST status pins are on the
west edge. Connect the chip's core ring to both ends of every TopMetal2
strap at the east and west edges: the IR drop of the top level was computed
with the grid fed only there. VDD and VSS are the only supplies, and the
SRAMs' VDDARRAY! is on VDD.

Timing
------

The budgets at the ports are those of the locked targets: 3.5 ns in and out
on the three data buses against ``clk``, 10 ns on APB and the BIST status
against ``pclk``, and 20 ns on the scan ports in shift, all counted from the
mean clock arrival at the port registers. ``pclk`` is asynchronous to
``clk``. ``rst_n`` and ``presetn`` are asynchronous, asserted at once and
released through synchronizers in the block. Hold each reset low for at
least 100 ns with both clocks running.

Test
----

Scan has 16 chains, ``scan_in[i]`` to ``scan_out[i]``, each of 903 or 904
flops. Hold ``scan_mode`` high for the whole test. In ``scan_mode`` the APB
side runs from ``clk``, the reset synchronizers are bypassed and no SRAM is
clocked, so shift and capture both run on ``clk`` at up to 25 MHz. Memory
BIST is started over APB (BIST_CTRL.START) and reports over APB and on
``bist_done`` and ``bist_fail``. A run takes about 5,140 core cycles after
the core has drained.

Open items
----------

The block is not signed off. ``signoff/pending`` lists each open item with
its figure, and the README gives the state of every target.
