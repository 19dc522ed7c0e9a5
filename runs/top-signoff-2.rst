top-signoff-2: first make signoff from an empty build folder
=============================================================

``make signoff`` then ``make handoff`` ran in a clean checkout of commit
2ceb22e (the clock-gated geometry registers, the resized partition and the
new extraction), with an empty build folder. make signoff took 44 minutes
and make handoff 17 seconds; the top's DRC deck took 34 of those minutes.

Verdicts::

  SIGNOFF FAIL htf_part (not signed off): 29 passed; failed: record
  SIGNOFF FAIL naivasha_htf (not signed off): 28 passed; failed: levels, goals, record

The partition passed every check but record, whose committed figures were
those of the old 305-row core; part-signoff-3 recorded the new ones. The
top's levels check failed because it reads the partition's verdict. Its
goals check failed on bench_wide_region_seed_cycles (140 against 120), whose
pending row at that commit had a key that sign-off does not read; the row
now names naivasha_htf:goals:bench_wide_region_seed_cycles. Its record
check failed on the figures that the clock gates and the new partition moved
(synthesis 39,905 cells against 42,452 recorded, power 94.8 mW against
98.7 mW). Every other check passed, among them mutants (26 of 30 and 20 of
20), DRC, LVS, IR drop (0.19%) and timing in every mode and corner.

================================ ============== ==============
Figure, top                      top-signoff-1  top-signoff-2
================================ ============== ==============
Synthesis cells                  42,271         39,905
Placed cells                     51,404         48,728
Utilization of the free core     74%            70%
Setup slack, worst mode (ns)     +0.447         +0.574
Hold slack, worst mode (ns)      +0.035         +0.111
Power (mW)                       98.7           94.8
IR drop                          0.24%          0.19%
Mutants, all and control         25/30, 19/20   26/30, 20/20
================================ ============== ==============

Three of the project's own steps failed in this run, each on a fault of the
make rules that the clean build folder showed: the sign-off log's folder did
not exist when the first level wrote its log (which would have counted any
verdict as a failure), the top's scan check named a netlist with no rule,
and flat timing read its library list as one file name. Each was mended and
run again on the same build folder: scan shift passed through all 16 chains
(903 or 904 flops each), and flat timing passed in every mode and corner
(setup +0.526 ns, hold +0.095 ns at worst). The timing reports on the
extracted layout, the unknown-value check, the floorplan, utilization
(52.1%) and TopMetal2 checks passed in the run itself.
