024: gates of late groups on buffers of their own (trial)
==========================================================

Third attempt at the register latency targets (spread at most 0.40 ns at
the slow corner, every gated group within 0.15 ns of the main tree's mean),
after the lighter tree of runs 018 and 020 and the gate moves of run 021.
Run 021 moved a late gate onto a net further up its driver chain, and
three gates then shared one net of the macro tree and shifted each other.

Change tried
------------

In the repair stage, after ``global_route -start_incremental`` and with the
routed parasitics, a gate whose registers arrive more than 0.1 ns after
the main tree's mean gets an 8x buffer of its own beside the upstream tree
buffer whose output brings the group nearest the mean, by the estimate
arrival at that output + 0.12 ns + 0.15 ns/mm to the gate. The gate's clock
pin moves to the new buffer, and tree buffers left without loads are
deleted. Everything else is the repair stage of 39fde30. The trial ran on
run 025's routed database at 4 threads (repair and final stage), and was
judged by sign-off's clocks, slack, electrical and power checks and by
``scripts/clock_skew.tcl`` with sign-off's parasitics.

.. code-block:: text

   Retap: main tree mean 1.981 ns over 2414 registers
   Retap: 9 gates given their own buffer, 14 unloaded clock buffers removed
   Repair: 137 nets rerouted
   Detailed route: 0 violations, 0 antenna violations

=============================== ============= ===============
Base, slow corner               Run 025       Run 024 (trial)
=============================== ============= ===============
``clk_smp`` register spread     0.819 ns      0.449 ns
fast corner spread              0.391 ns      0.230 ns
worst group vs main tree        +0.483 ns     +0.165 ns
groups beyond 0.15 ns           6             1
power on the workload           52.720 mW     52.712 mW
setup WNS, slow                 +0.055 ns     +0.052 ns
hold WNS, fast                  -0.001 ns     -0.003 ns
clock pin slew, typical         pass          pass
=============================== ============= ===============

The one group left over is up ``u_packet_data_gate`` (+0.165 ns); up
``u_read1_gate`` went from +0.483 to +0.117 ns and the up capture read
group from +0.449 to +0.097 ns. The spread is 0.049 ns over its target,
set by the main tree itself (1.757 to 2.141 ns) and the up capture read
group's own tree (1.983 to 2.206 ns). The hold miss is run 025's path
(``u_dn.u_capture.write_word[38]`` to its SRAM data input), which the
trial's repair stage did not yet close.

Outcome
-------

Best figures so far for both latency targets, neither met. The step was
not carried into release 1.2: it came after the release run had to be
started, and neither late change nor the rest of sign-off was run on it.
The targets stay on the pending list with these figures.

Not run: the late changes, hold closure and the rest of sign-off on this
database.
