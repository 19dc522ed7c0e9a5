timing-correlation: the flow's timing against sign-off's
=========================================================

On the routed top of top-route-1 the flow's final report read +0.686 ns of
setup where sign-off read +0.250 ns. This run found why, on the resized
partition (commit b14d229) and a top routed around it with the RTL of
commit 2e9ad94, and made the final reports agree with sign-off.

Three things differed. The flow extracted with the platform's rules file,
and sign-off with the kit's own OpenRCX rules. The platform's technology LEF
gives every via a tenth of the kit's resistance (2 ohm for Via1 to Via4
against 20), and sign-off sets the kit's values. Sign-off times the slow
corner with the extracted capacitance scaled by 1.12 and the fast corner by
0.88, and times one mode and corner in each session. The router's own
extraction engine also differs from OpenRCX: with the kit's rules, cut
resistances and scaling it still read the partition 35 ps and the top 78 ps
more pessimistic than sign-off on the same layouts.

The final SPEF of each level is therefore extracted in OpenROAD from the
DEF, with the kit's rules and cut resistances, one file for each corner
(``scripts/extract_spef.tcl``), and ``make timing-part`` and ``make
timing-top`` time every mode and corner on it, one session each
(``scripts/report_timing.tcl``). The partition's views and the hand-off use
the same files. The stages' own reports use the router's extraction with
the kit's rules and cut resistances, which errs on the safe side.

=========================== ========== ========== ========== ==========
Worst slack, func           Setup slow Hold fast  Setup slow Hold fast
                            partition  partition  top        top
=========================== ========== ========== ========== ==========
Flow, platform rules        +0.573     +0.141     +0.752     +0.131
Flow, kit rules and cuts    +0.499     +0.137     +0.476     --
Final report (OpenROAD)     +0.534     +0.147     +0.554     +0.125
Sign-off, same layout       +0.534     +0.147     +0.554     +0.125
=========================== ========== ========== ========== ==========

The first 100,000 lines of the partition's slow SPEF from the new script
equal those of sign-off's own extraction, header aside. The partition's
shift setup also agreed (+15.312 ns against +15.3115 ns).

The comparison ran in func at the slow and fast corners; the other modes
were compared only through the whole runs that followed.
