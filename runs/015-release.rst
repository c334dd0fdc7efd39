015: release 1.0 from a fresh clone of 30acb7a
==============================================

A fresh clone of 30acb7a with an empty ``build/`` ran
``make -j3 signoff SIGNOFF_JOBS=6`` once. It synthesized the base RTL and
both patched copies, ran the base flow to GDS, ran the rounding ECO script on
the base's final database and the update guard ECO script on revision 1's,
and then for each of the three databases the whole sign-off run, the scan
shift, four-state and floorplan checks, the SRAM input report, the worst
paths of each mode and the strict antenna deck. For the revisions it also
checked that no SRAM moved. The views of all three were built and read back,
and each bad input of the own checks and of the views failed as it should.
The run started at 10:07 and ended with exit status 0 at 13:46 (3 h 39 min
of wall time). Then ``signoff run --release`` ran on each configuration in
the same clone, with nothing on the pending list.

.. code-block:: text

   SIGNOFF PASS echo_canceller: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS echo_canceller-rev1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS echo_canceller-rev2: 31 passed; not applicable: rebuilt, levels, faults

The three ``--release`` runs, each at ``-j 4`` into its own
``build/release/NAME/``, gave the same verdicts with ``release`` set in
every report and no check left out:

.. code-block:: text

   SIGNOFF PASS echo_canceller: 30 passed; not applicable: frozen, rebuilt, levels, faults        (--release, 32 min)
   SIGNOFF PASS echo_canceller-rev1: 31 passed; not applicable: rebuilt, levels, faults          (--release, 30 min)
   SIGNOFF PASS echo_canceller-rev2: 31 passed; not applicable: rebuilt, levels, faults          (--release, 28 min)

The lock check passed in all six runs, and the record check found the
figures of ``runs/signoff.csv`` (19, 20 and 20 items).

Timeline
--------

=============================================== =========== ===========
Step                                            Start       End
=============================================== =========== ===========
synthesis, base and both patched copies         10:07       10:10
base flow, floorplan to final                   10:10       11:14
revision 1 ECO script                           11:14       11:44
revision 2 ECO script                           12:08       12:41
sign-off run, base                              11:15       12:14
sign-off run, revision 1                        11:44       12:36
sign-off run, revision 2                        12:41       13:42
own checks, antenna, views, bad inputs          11:14       13:46
``--release``, base                             12:38       13:10
``--release``, revision 1                       13:10       13:40
``--release``, revision 2                       13:42       14:10
=============================================== =========== ===========

The base flow took 64 min, against about 40 min in run 012 at the same 8
threads, with routing alone at 40 min. This run was on a replaced machine,
and we did not look further, because every figure is identical. The
revision 2 script waited 24 min for a job slot of ``make -j3``. Each
sign-off run spent most of its time in DRC and in the comparison of the RTL
with the netlist (1,573 s for the base).

Own checks
----------

.. code-block:: text

   SCAN SHIFT PASS: 8 chains, 4513 flops, 877 cycles              (base, rev1, rev2)
   FOUR STATE PASS: 1200 clk_smp cycles after release             (base, rev1, rev2)
   PASS  utilization        45.1% (limit 46%): cells 646638 um2, SRAMs 481354 um2, core less keep-out 2501072 um2, 0 unplaced
   PASS  scan-chains        8 chains of 621/621/621/621/621/621/618/169 flops, 0 to 6 on clk_smp, 7 on clk_mgmt
   PASS  macros-fixed       8 SRAMs with the same master, location and orientation   (rev1 against base, rev2 against rev1)
   u_up.u_coef.u_ram1.u_macro moved to 1701680 217680            (bad input: the check failed on it)
   SRAMs with less than 10% slew margin: 0                        (base, rev1, rev2)
   31 rules, 0 markers in build/antenna/base.lyrdb                (also rev1, rev2)
   STRICT ANTENNA PASS
   VIEWS PASS: build/views/base                                   (also rev1, rev2)
   PASS  route-trial    128 nets to the block and the fuse buffer, no router violation

The utilization lines of the revisions read 646,786 and 647,394 um2 of
cells, both 45.1%. The strict antenna deck gives a diode no credit. Its bad
input, a kit inverter whose input ends on a Metal1 strip of ratio 410,
gave 14 markers (``Ant.b_Metal1`` to ``Ant.b_TopMetal2``) and failed. The
path reports count four carry-in tie cells in the base and none in either
revision, whose rounding patch drives those carry inputs.

Figures
-------

=============================== ============= ============= =============
Figure                          Base          Revision 1    Revision 2
=============================== ============= ============= =============
setup slack, slow corner        +0.054 ns     +0.059 ns     +0.053 ns
hold slack, every mode, corner  +0.033 ns     +0.033 ns     +0.033 ns
port skew, ``clk_smp``          0.097 ns      0.096 ns      0.095 ns
clock slew, typical corner      125 ps        125 ps        125 ps
logic cells                     35,442        35,431        35,501
cell area                       646,638 um2   646,786 um2   647,394 um2
utilization (own check)         45.1%         45.1%         45.1%
static IR drop, worst rail      0.095%        0.095%        0.095%
power on the workload           54.7 mW       54.8 mW       54.8 mW
wire length                     2.084 m       2.088 m       2.098 m
cells added / removed           \-            20 / 4        137 / 82
cells resized / moved           \-            0 / 0         3 / 3
nets rerouted                   \-            149           544
``cells_added + cells_moved``   \-            20            140
lines / branches covered        99.34 / 98.20 99.34 / 98.20 99.34 / 98.21
mutants killed                  29/30, 19/20  29/30, 19/20  29/30, 19/20
DRC markers, router violations  0, 0          0, 0          0, 0
=============================== ============= ============= =============

Every figure equals those of runs 012, 013 and 014, whose databases came
from the same flow and ECO files. The flow and both ECO scripts repeat
exactly at 8 threads.

What failed on the way
----------------------

- At 5be139e ``ci.mk`` was included before the revision settings, so
  ``make signoff`` gave the revisions' sign-off runs ``/rev1/6_final.odb``,
  and they could not start. 40c21ae moved the include and named the side
  files of every final database.
- A clone of 40c21ae was stopped by hand before its sign-off runs, to add
  the strict antenna deck to ``make signoff``.
- A clone of 4699e2e gave ``SIGNOFF PASS`` for the base and for revision 1,
  with the strict antenna deck clean on both, but the path report of
  revision 1 failed. It required the carry-in tie cells of the base, which the
  rounding patch removes. 30acb7a only counts them, and that run was stopped.
- A first clone of 30acb7a stopped when its machine shut down, during the base
  sign-off run and the revision 1 script. Its build folder was lost, so this
  run started again from a fresh clone and an empty ``build/``.

The picture ``runs/layout_rev2.png`` was rendered from revision 2's final
DEF of this run with
``klayout -zz -r scripts/layout_picture.py -rd def=build/rev2/6_final.def -rd png=runs/layout_rev2.png -rd width=640``.

Not run
-------

- LVS and DRC of the view copies themselves. Sign-off checked the flow's
  streams, and the GDS view is a copy of that stream.
- A chip-level antenna or placement check with the fuse bank placed (see the
  integration notes).
