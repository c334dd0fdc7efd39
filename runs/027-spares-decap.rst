027: spare cells and decap in the base (d0b722a)
================================================

The first build with spare clusters and decap, from an empty ``build/`` at
8 threads: ``make final`` of d0b722a, then one whole sign-off run of the
base and ``make rev1 rev2`` at 4 threads. The RTL and synthesis are those
of release 1.2.

The placement stage made 40 clusters, 760 cells and 11,467 um2 against the
budget of 12,000 um2:

.. code-block:: text

   Spare region regs       8 clusters round (920, 586) um, 4 registers
   Spare region dn_update  3 clusters round (318, 879) um, 113 registers
   Spare region up_update  3 clusters round (1588, 420) um, 113 registers
   Spare region dn_sub     3 clusters round (184, 618) um, 62 registers
   Spare region up_sub     3 clusters round (1610, 699) um, 62 registers
   Spare region packet     2 clusters round (766, 435) um, 78 registers
   Spare grid: 18 clusters at a pitch of 260 um
   Spare cells: 760, 11467 um2 against 12000

The routing stage kept 9,939 ``sg13g2_decap_8`` (352.6 pF by the kit's
typical models) and filled the rest.

Verdict
-------

``SIGNOFF FAIL`` with 28 checks passed. DRC (M1.b included), LVS, grid,
placement, structure, equivalence, RTL, crossings, gate-level simulation,
slack, clocks, power and IR drop passed. Two checks failed:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place12032/X 320 fF (at most 300)
   fail excepted_endpoints: 18566, recorded as 18562 (within 0.02)

The record fails because ``runs/signoff.csv`` holds release 1.2's figures,
and is renewed by the release run. The load miss is a reset buffer
(``sg13g2_buf_1``) whose net reached three bridge registers beside it and
their copies for the other canceller, 950 um away. It passed the routing
stage's repair with its 20% margin on global-route estimates and extracted
at 320 fF.

The spare report failed on two spare flops. The placement repair sized
``spare_grid_15_flop0``, on a long chain link, up to ``sg13g2_sdfrbpq_2``
before its master was recorded, and the clock tree stage's power recovery
sized it back, which moved it by 0.48 um although it was FIRM.
``spare_grid_0_flop0`` left FIRM for PLACED in the routing stage.

Figures
-------

======================================= ============ ============
Figure                                  Run 026      Run 027
======================================= ============ ============
power on the workload, mW               52.720       53.444
spare flops, mW                                      0.508 (80)
setup WNS, slow, ns                     +0.055       +0.075
hold WNS, fast, ns                      +0.025       +0.017
cell area, um2                          651,110      663,285
utilization (specification)             45.3%        45.8%
clock latency spread (sign-off), ns     0.819        0.829
static IR drop                          passed       0.100%
======================================= ============ ============

Both late changes applied to this base without touching a spare. Revision
1 added 20 cells, removed 4 and resized 3 (setup +0.018 ns, hold +0.017 ns
by the ECO's own report), and revision 2 added 159 and removed 79.

Fixes that followed
-------------------

* Spare flops cannot be ``dont_touch``. The first fix (d843470) set them
  so after the stitching, and the placement repair stopped on the scan
  enable net (``RSZ-3006``), because it cannot buffer to a ``dont_touch``
  load. The hold repair had stopped the same way (``RSZ-3009``) in the
  first clock tree try of this run. The flow now gives every spare flop its
  master, place and FIRM status back after each repair, before
  legalization (8aecc46).
* The repair stage repairs load and slew again on the routed parasitics.
* The repair stage's routed hold rounds run until +0.03 ns, against +0.01
  ns, since this run ended at +0.017 ns and release 1.2 at +0.025 ns.

Not run: the spare report on the revisions, and sign-off of the revisions.
