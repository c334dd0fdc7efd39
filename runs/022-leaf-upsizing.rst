022: clock leaves upsized after routing, on run 020's database
==============================================================

Run 020 failed only on the clock pin slew (160.6 ps on 9 pins against
150 ps at the typical corner). This run repeated its repair and final stages
on run 020's routed database, with a repair stage that gives any leaf whose
register clock pins see more than 0.21 ns at the slow corner the next
larger buffer, at 4 threads. Sign-off's clocks, slack, electrical and power
checks were run on the result in a checkout of a152e3c.

.. code-block:: text

   Clock leaves upsized after routing: 2
   Repair: 37 nets rerouted
   Detailed route: 0 violations, 0 antenna violations

   PASS  power        4 of 4 items passed, 307 s
   PASS  electrical   28 of 28 items passed, 319 s
   PASS  slack        57 of 57 items passed, 320 s
   FAIL  clocks       21 of 24 items passed, 505 s
         fail slew/func/typ_1p20V_25C: 150.61 ps (at most 150), u_up.u_corr.product_b[9]$_DFF_PN0_/CLK; 1 of 4598 pins over

============================ ========== ==========
Base                         Run 020    Run 022
============================ ========== ==========
clock pin slew, typical      160.6 ps   150.6 ps
pins over 150 ps             9          1
power on the workload        52.708 mW  52.716 mW
setup WNS, slow              +0.054 ns  +0.054 ns
hold WNS, fast               +0.023 ns  +0.023 ns
============================ ========== ==========

The two leaves of the up capture read gate took ``sg13g2_buf_8`` and their
pins are under the limit. The pin left over is clocked by the 8x buffer
``clkbuf_3_2_0_u_up.u_corr.gated_clk``, which drives registers and buffers
at once and so was not a leaf for the step (0.225 ns at the slow corner in
run 020). This form of the step is the one committed.

Two further forms failed in the repair stage with RSZ-0074 (a net whose
global route no longer reaches its pins): one that timed a net after a
resize under the incremental route, from run 020's placement, and one that
also took 8x buffers with register loads to ``sg13g2_buf_16`` (3 buffers
upsized, then ``repair_timing`` stopped). The first of these also carried
0.3 ns more setup uncertainty at the gates' clock pins in the flow
constraints, which took the global-route repair to -0.441 ns against
-0.204 ns, and that change was dropped. The last clock pin over the limit
and the gate enable floor stay open.

Not run: the rest of the sign-off run on this database.
