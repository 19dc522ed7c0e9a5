Top placement, first run (top-place-1)
======================================

The top was synthesized with the partitions as black boxes and placed on a
3,640 by 1,820 um die against the partition's placed views. Setup missed by
0.63 ns at the slow corner, and synthesis gave 61,600 cells of the top's own
against a planned 14,000.

Every one of the 22 failing endpoints was in the hit-buffer banks' BIST
comparator. It took the 512x32 read data straight from the macro, 6.6 to
6.8 ns after the clock at slow, and compared it about 1.1 mm west of the
banks::

    u_hit_buffer.u_x_bank.u_macro/A_DOUT[*] -> u_bist_ctrl...fail_addr   -0.63
    u_seed_path step/slope -> multipliers                                  +0.05
    u_part3/pk_* -> u_merge                                                +0.16
    hit broadcast, strip centre -> u_part0                                 +4.97

The architecture asks that this read data is registered beside the macro and
goes nowhere else first. The comparator now reads the hit buffer's own
read-data registers, which load on a registered copy of the BIST read
enable, so no multiplexer sits on the functional read path. The march
engine gained a read-latency parameter for it.

The cell count came mostly from the seed path (22,400 cells, twelve 16x16
multipliers), the stereo pass (12,900), the hit buffer with its two coarse
indexes (11,800) and the registers (6,700). Two rounds of RTL work followed
(top-area-1 and top-area-2).

======================= ============= =============
Figure                  top-place-1   top-place-2
======================= ============= =============
Top cells at synthesis  61,590        42,416
WNS at placement        -0.626 ns     +0.472 ns
TNS at placement        -8.58 ns      0
Worst hold at placement +0.078 ns     +0.073 ns
======================= ============= =============

Placement is judged with ideal clocks and estimated wires. No clock tree or
routing was run on either.
