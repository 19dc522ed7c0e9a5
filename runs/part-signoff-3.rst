part-signoff-3: the resized partition, whole sign-off
======================================================

The partition with its 288-row core (commit b14d229 and later) was built
from an empty build folder by ``make signoff`` at commit 2ceb22e and signed
off with ``--record`` at commit 6eae2ac, whose partition files are the same.
It took about 15 minutes beside a top sign-off run.

::

  SIGNOFF PASS htf_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  figures: synth_cells=13878 die_area_um2=8.603e+05 core_area_um2=8.4391e+05
    cell_area_um2=2.6737e+05 wire_length_um=7.7415e+05 power_mw=14.873
    setup_slack_ns=0.53396 hold_slack_ns=0.14652

================================ ============== ==============
Figure                           part-signoff-2 part-signoff-3
================================ ============== ==============
Die area (um2)                   910,729        860,298
Utilization, routed              49.2%          52.1%
Setup slack, worst mode (ns)     +0.487         +0.534
Hold slack, worst mode (ns)      +0.152         +0.147
Power (mW)                       14.48          14.87
Wire length (um)                 776,192        774,152
================================ ============== ==============

The die area meets the goal of at most 870,000 um2. The record check was
not compared in this run, which wrote the figures into runs/signoff.csv.

The port budgets now bind group by group. With the BIST inputs' budget in
the constraints planted at 4.0 ns, the constraint check failed on exactly
that group::

  FAIL  sdc          28 of 29 items passed, 72 s
        fail input_delay/shift: bist_run: [0.3, 4] ns against the mean clock
        arrival at slow_1p08V_125C (min at most 0.3, max at least 5.5)

so the BIST entry (5.5 ns) holds those ports, where the default entry of
3.5 ns had held them before. The scan entry binds in shift alone, and the
default holds the scan ports to 3.5 ns in func and mbist, as the
constraints state.
