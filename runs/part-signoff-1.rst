Partition sign-off, first whole run (part-signoff-1)
====================================================

The whole sign-off ran on the routed partition of part-route-1 with the RTL
of commit 4ec26c5. 26 checks passed, and gatesim, mutants and record failed::

    PASS  slack        63 of 63 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  ir           2 of 2 items passed
    FAIL  gatesim      0 of 22 items passed
    FAIL  mutants      0 of 2 items passed
            fail all: 40 % (at least 85), 12 of 30 caught (5 others proved equivalent)
            fail control: 50 % (at least 70), 10 of 20 caught (4 others proved equivalent, 2 set aside)
    ERROR record       0 of 1 items passed
    figures: setup_slack_ns=0.48693 hold_slack_ns=0.15157 power_mw=14.481 ir_drop_pct=0.03475

A first attempt before it could not build the bench at all, because the
partition's configuration lacked the banks' model that the top's bench
needs.

Gate-level simulation failed for two reasons. From a random start state the
stereo pass's assertions fired during the power-up reset, since they were
not disabled in reset; they now are. The BIST fault run on a lane macro
found no fault, because the flattened netlist names the generate scope
``u_g_lane[1]`` where the RTL has ``g_lane[1]``; the macro models now match
a fault's instance by comma-separated parts.

The mutant score is a bench weakness: the survivors sit in the slot sharing,
the best-peak choice, the lower-bin tie break and the order of the
neighbour reads. Two survivors no output can show: the BIST clock enable
stuck at 1 (the macro takes its BIST clock only while BIST_EN is high) and a
lane-count select bit (every lane takes the same hits). The record check
needs runs/signoff.csv, which is written at the run that signs off.

IR drop is 0.035% of the supply at 14.5 mW, against the partition's share
of 1.5%, with the grid fed at the partition's TopMetal1 pins.
