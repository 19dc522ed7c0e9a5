Lane clamp mutant proved unobservable
=====================================

Stage 1 of the hypothesis lane clamps the predicted position to 20 bits, and
stage 2 clamps the residual ``pred_x - pred`` to 16 bits. The mutation test
of the partition drew a mutant of the first clamp that no test killed. It
inverts bit 18 of the constant in the compare of line 87 of
``rtl/htf_lane.sv``, in ``g_lane[1].u_lane.pred``:

.. code-block:: systemverilog

   end else if (pred_sum > 21'sh7ffff) begin   // RTL
   end else if (pred_sum > 21'sh3ffff) begin   // drawn mutant

The mutant can't be seen at the lane's outputs. It changes ``pred`` only when
``pred_sum`` is 2^18 or more, and ``pred`` is then 2^18 or more in both
designs. Since ``pred_x`` has 16 bits, the difference is then below -32768 in
both, so the residual clamps to -32768 either way. The register ``pred``
itself differs between the two designs. The claim is therefore made on the
outputs of the lane, with the registers free and not paired one to one.

Method
------

``make clamp-proof`` writes two copies of the lane under
``build/clamp_proof/src``. Each copy is made by a substitution at line 87,
and the target stops if that changes anything other than exactly one line.
The copies are:

=========== ================================ ==============================
Copy        Line 87                          Expected
=========== ================================ ==============================
drawn       ``pred_sum > 21'sh3ffff``        equal to the lane
observable  ``pred_sum > 21'sh0ffff``        differs (the bound is 2^16-1)
=========== ================================ ==============================

The equivalence checker takes only a netlist as the second design, so each
copy is synthesized alone, with the partition's cell set and with its
registers kept and in their own polarity. The lane has no constraints of its
own and is built for area. Each netlist is proved twice:

1. against the RTL of its own copy, which must pass, so that the verdict of
   the second proof speaks of the RTL change and not of synthesis;
2. against the RTL of the lane, which must pass for the drawn copy and must
   end in a difference for the observable one.

Each proof starts from two clock cycles with ``rst_n`` low, leaves the
registers free and compares the 84 output bits and the 180 pins of the lane
macro. Every register of both designs is set by that reset. The partition
instantiates three lanes that differ only in ``LANE`` (0, 1 and 2), which
sets the multiple of the step that is stored. Each value is proved on its
own. The lane count is read from the partition's RTL.

Results
-------

Run on 2026-12-27 on the lane of commit 6018a21 (``rtl/htf_lane.sv`` as in
release 1.7; the speed grade leaves the lane's RTL unchanged), on four
threads, 37 s for the whole target. Times are wall-clock per
proof.

====== =============================== ================ ======
LANE   Proof                           Verdict          Time
====== =============================== ================ ======
0      drawn netlist, own RTL          equivalent       1 s
0      drawn mutant, lane RTL          equivalent       6 s
0      observable netlist, own RTL     equivalent       1 s
0      observable mutant, lane RTL     not equivalent   2 s
1      drawn netlist, own RTL          equivalent       1 s
1      drawn mutant, lane RTL          equivalent       7 s
1      observable netlist, own RTL     equivalent       1 s
1      observable mutant, lane RTL     not equivalent   2 s
2      drawn netlist, own RTL          equivalent       1 s
2      drawn mutant, lane RTL          equivalent       7 s
2      observable netlist, own RTL     equivalent       1 s
2      observable mutant, lane RTL     not equivalent   2 s
====== =============================== ================ ======

For every drawn mutant the checker ended with exit status 0 and the verdict
equivalent. It states the claim as made from a reset of two clock cycles,
with the registers free, one macro compared at its pins, and no search for
glitches on clocks and resets. The certificate of each pass was checked by
the checker's own proof checker.

For every observable mutant the checker ended with exit status 1 and the
verdict not equivalent, with a complete trace of six clock cycles, the first
two of them in reset. The first point that differs is an address bit of port
B of the histogram RAM (``u_hist.u_ram.u_macro.B_ADDR[4]`` for ``LANE`` 0,
``B_ADDR[6]`` for 1 and 2), which the changed residual reaches through the
vote bin. The waveform of each difference is kept beside its proof as
``difference.vcd``. The target printed ``clamp proof: PASS``.

Limits
------

- The proof depends on line 87 of ``rtl/htf_lane.sv`` holding
  ``pred_sum > 21'sh7ffff``. If the compare moves or is rewritten, the target
  fails before any proof runs.
- The lane is proved alone, with ``ram_clk`` and ``bist_clk`` as free inputs
  rather than as the partition's gated copies of ``clk``. That covers every
  behaviour that the partition can give these pins. Because the macro's clock
  pins then count as further clocks, the rule against pulses on clocks and
  resets is off, so glitches are not looked for. That bears on netlists, not
  on the function of the RTL change.
- The macro is compared at its pins only, and its contents are not modelled.
- The claim holds from a reset on. A power-up without reset is not covered.
- The RTL of the mutant is compared with the RTL of the lane only through the
  synthesized netlist of the mutant, by the two proofs in a row.
- Each mutant copy changes the module, and so all three lanes at once. The
  drawn mutant sits in lane 1 alone, and ``LANE`` 1 is covered.

Rerunning
---------

To redo the proof, run ``make clamp-proof`` from the top of the repository.
You can set the build folder with ``CLAMP_BUILD`` (``build/clamp_proof`` by
default) and the thread count with ``THREADS``. The target ends with ``clamp proof: PASS``, or with
``clamp proof: FAIL`` and the proofs that failed. An undecided proof, an error
or a refused input counts as a failure. The make rule and the job template
are in the tools folder, which the README points to.
