021: gates moved up their driver chain after routing (trial)
============================================================

The register latency targets of release 1.2 are a ``clk_smp`` spread of at
most 0.40 ns at the slow corner and every gated group within 0.15 ns of the
main tree's mean. Run 019 missed both (0.871 ns, worst group +0.433 ns).
This trial tried a fix in the repair stage, on run 019's routed database,
while the release run (run 020) was under way with the flow of b5f4d34. It
is not part of release 1.2.

Cause
-----

The tree builder puts the gates and the SRAMs on a tree of their own and
balances it against the register tree with placement parasitics. In the
south band the leaves of that tree drive up to 190 fF of routed wire, and
the three late groups of run 019 (up capture read, up ``u_read1_gate``, up
``u_packet_data_gate``) all hang from them. At the clock tree stage the same
groups read within 0.05 ns of the mean.

Change tried
------------

In the repair stage, with the routed parasitics, a gate whose registers
arrive more than 0.1 ns after the main tree's mean takes its clock from a
net further up its driver chain, the one whose arrival brings the group
nearest the mean. The incremental route then rewires the nets whose pins
changed. Two limits on the distance from the gate to the new driver were
tried. The figures come from ``scripts/clock_skew.tcl`` on the repaired
database with its own extraction.

=========================== ========== ============ ============
Slow corner                 Run 019    300 um       600 um
=========================== ========== ============ ============
gates moved                 \-          6            8
``clk_smp`` spread          0.871 ns   0.877 ns     0.504 ns
worst group vs main         +0.433 ns  +0.434 ns    +0.207 ns
groups over 0.15 ns         6          2            4
up capture read group       +0.428 ns  +0.434 ns    +0.060 ns
nets rerouted               \-          35           37
router violations           \-          0            0
=========================== ========== ============ ============

At 300 um the two worst groups have no driver within reach, because the
buffers of the macro tree stand 440 to 740 um from the gates in the south
band. At 600 um every late group moves, but three gates then share one net
of that tree and its other loads arrive later: up ``u_read0_gate`` and
``u_read1_gate`` +0.20 ns, up update +0.15 ns, dn delay line +0.19 ns.

Outcome
-------

The step halves the worst group and the spread, but meets neither target,
and a gate moved onto a shared net shifts the others on it. It was not
committed. A fix at the cause would give the gates of the SRAM bands their
own branches from the register tree at the clock tree stage, so that no
gate shares a leaf of the macro tree with the SRAMs. Not run: timing, hold
and sign-off of the trial databases.
