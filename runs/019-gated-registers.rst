019: idle registers behind clock gates
=====================================

Run 018 left the goal unmet by 1.48 mW with the layout alone. This run took
the RTL of d45245b, which puts five more groups of enable registers behind
clock gates, to a routed database with the flow of that commit (the clock
tree of run 018), at 6 threads in a checkout of its own. Sign-off's power,
timing and electrical checks were run on it. The faults that it showed were
fixed before the release run (run 020).

The gates
---------

The groups were chosen from run 017's activity: ungated flops whose output
toggles on under 1% of the clock edges of the sustained workload.

============================== ======== =====================================
Gate                           Flops    Registered enable, one cycle early
============================== ======== =====================================
``u_coef.u_active_gate``       60 x 2   ``read2_valid & read2_last``, which
                                        sets ``transfer_ready``
``u_coef.u_read0_gate``,       24 x 4   a read of that SRAM (the read data
``u_read1_gate``                        flops have no enable multiplexer)
``u_coef.u_packet_data_gate``  24 x 2   ``packet_read1_valid`` or
                                        ``packet_read2_valid``
``u_regs...u_swap_gate``       48 x 2   ``swap_next`` of the update engine
``u_bridge_smp.u_reply_gate``  43       ``take`` or ``busy``
============================== ======== =====================================

Each enable is a flop beside its gate, and each gated register keeps its
own load condition, so an enable that is high with nothing to load costs
power and cannot change a register. ``swap_next`` leaves out the grant and
the skip of the update, so the update guard's change to the skip does not
touch it. The bridge copy registers stay on the free clock (review case P3).

On the gated RTL the locked testbench passed all 14 runs, coverage was
99.37% of lines and 98.25% of branches, and mutants 29 of 30 and 19 of 20,
the survivors being those of run 004. Both late-change patches apply with
``--fuzz=0``, and both late-change testbenches passed on the patched copies.
A side comparison of the old and new RTL, a copy of the testbench outside
the project, found no cycle on which a gated register or an output differed
in the 10 runs.

Results
-------

.. code-block:: text

   6_route   Global route, after repair: setup WNS -0.213 ns, hold WNS 0.079 ns, 0 congested gcells
   6_final   Setup WNS 0.238 ns (slow), hold WNS 0.012 ns (fast), slew and capacitance violations 0, 1

   PASS  power        4 of 4 items passed, 284 s
   FAIL  electrical   16 of 28 items passed, 315 s
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place12032/X 311.8 fF (at most 300)
         fail fanout/func/slow_1p08V_125C: 7 pins over; worst clkbuf_6_20__f_clk_smp_regs/X 11 (at most 8), ...
   PASS  slack        57 of 57 items passed, 316 s

================================ ============ ============ ============
Power on the workload            Run 017      Run 018      Run 019
================================ ============ ============ ============
flops                            30.156 mW    29.863 mW    27.653 mW
clock tree buffers               14.771 mW    10.570 mW    10.021 mW
clock gates                      0.053 mW     0.047 mW     0.073 mW
hold and delay buffers (count)   0.177 (1297) 0.175 (1225) 0.145 (1225)
logic and data buffers           9.333 mW     9.343 mW     9.345 mW
SRAMs                            5.478 mW     5.478 mW     5.478 mW
total                            59.967 mW    55.476 mW    52.714 mW
================================ ============ ============ ============

By unit against release 1.1, the flops of ``u_coef`` fell from 1.28 to
0.58 mW in each direction, ``u_regs`` from 0.97 to 0.40 mW and
``u_bridge_smp`` from 1.08 to 0.76 mW. The cell area is 650,631 um2
against 657,252 um2 in release 1.1 (no fill, taps or SRAMs), so the job
has freed 6,621 um2 so far.

============================= ========== ========== ==========
Slow corner                   Run 017    Run 018    Run 019
============================= ========== ========== ==========
setup WNS                     +0.088 ns  +0.208 ns  +0.261 ns
hold WNS (fast corner)        +0.033 ns  +0.035 ns  +0.012 ns
``clk_smp`` spread            1.021 ns   0.600 ns   0.871 ns
worst gated group vs main     +0.707 ns  +0.204 ns  +0.433 ns
worst gate enable             +0.421 ns  +0.388 ns  +0.367 ns
rounding path                 +0.236 ns  +0.567 ns  +0.593 ns
update engine paths           +0.584 ns  +0.476 ns  +0.617 ns
select and swap paths         +0.683 ns  +0.568 ns  +0.338 ns
clock pin slew, typical       100 ps     119 ps     179 ps
============================= ========== ========== ==========

Faults found
------------

* The fanout fault of run 018 again (7 parents over 8), fixed in cffab78.
* A buffer with 12 antenna diodes drove 311.8 fF against 300. Sign-off
  counts the diodes as load, and they come after the global-route repair,
  whose load margin was 10%. Fixed in 5fb5b45 with a 20% margin.
* The SRAM clock drivers were sized to ``sg13g2_buf_2`` as leaves (run 018's
  second fault), which gave 179 ps of clock pin slew at the typical corner
  and took fast-corner hold to +0.012 ns. Fixed in b5f4d34.
* The groups of the new gates in the south band arrive late: up
  ``u_read1_gate`` +0.433 ns, up ``u_packet_data_gate`` +0.416 ns, up capture
  read +0.428 ns. These gates hang from the tree that the builder makes for
  the SRAMs and gates, whose leaves drive up to 190 fF of wire there, and the
  builder balances them with placement parasitics. Not fixed in this run.
* The select and swap paths lost 0.35 ns against release 1.1 (P1 wants at
  least +0.683 ns kept), so the update guard ECO has less room there.

Not run on this database: the rest of the sign-off run, the own checks and
the late changes.
