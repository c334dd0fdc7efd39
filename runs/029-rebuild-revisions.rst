029: rebuilt base, revisions 1 to 3 (215f766 to e4d89e2)
=========================================================

The repair and final stages of 215f766 on run 028's routed database, at 8
threads, then the three late changes at 4 threads as the ECO scripts
landed (rev1 and rev2 at e4d89e2's ECO layout step, rev3 at e4d89e2), and
a whole sign-off run of each.

Base
----

The repair stage's load repair added 6 buffers, and the routed hold
ended at +0.032 ns without a further round. Sign-off passed every check
but the record, which holds release 1.2's figures (setup +0.183 ns, hold
+0.032 ns, 53.44 mW, 663,452 um2, IR drop 0.096%, DRC 0). The spare report
passed: 760 spares at their places, masters and clocks, 200 tie nets of
at most 8 pins, 9,928 decap cells LOCKED (352.2 pF).

Revision 1
----------

The first try stopped its setup repair three times on the same patch net:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_58534_/Y' and net '_18142_' at grid (1407600, 745200): found route to 1 pins, expected 4
   Repair round 1 stopped in setup repair: RSZ-0074
   Patch paths after repair round 2: worst setup slack -0.205 ns at u_up.u_sub.residual_pair[10]$_DFF_PN0_/D

The stop comes from rebuffering on a net whose incremental global route is
incomplete, and it ended each round before any sizing. The ECO repair now
sizes first, with buffering and cloning off, and rebuffers afterwards
(e4d89e2). Revision 1 then ended at setup +0.081 ns and hold +0.031 ns
(the ECO's own report), with 20 cells added, 4 removed, 13 resized and 5
moved, and revision 2 at +0.083 and +0.032 ns with 155 added and 79
removed. Both passed every sign-off check but the record.

Revision 3
----------

The metal-only ECO used 99 spares (8 flops, 19 ``inv_2``, 18 ``nand2``,
19 ``nor2``, 9 ``o21ai``, 9 ``a21oi``, 8 ``mux2``, 7 ``xnor2``, 2
``xor2``) and rerouted 179 nets, with no instance added, removed, resized
or moved:

.. code-block:: text

   Antenna round 3, jumper margin 90%: 2 rerouted nets in violation
   Detailed route: 0 violations, 2 antenna violations
   Slack after: setup WNS -0.346 ns, hold WNS 0.110 ns at the slow corner
   Guard paths after: worst setup slack 1.074 ns at spare_regs_7_flop0/D
   Guard paths after, through the count selects: worst setup slack 1.304 ns at spare_regs_1_flop0/D

Sign-off failed slack (-0.345 ns into ``u_bridge_smp.payload_data[6]``)
and antenna (ratios 211.0 and 200.5 on Metal3). The setup miss is on the
read path: the generator ORs the count's read term into the payload
register's data net, which arrives at 7.79 ns, through an ``inv_2`` of the
register file region and an ``o21ai`` of the grid, because the eight
``o21ai`` of the register file region had gone to the count logic, whose
slack is above +1 ns. The guard paths keep +1.074 ns.

Second attempt (after 7fcfc68, on the same revision 2): the gates that
drive a changed endpoint chose their spares before the rest. The
generator made the same patch, with the same 99 spares, and the ECO ended
with the same figures (setup -0.346 ns, 2 antenna violations), so the
change was taken back. A fix needs a spare gate near the payload
registers, or the read term joined earlier in the read path, where the
start's data have slack.
