018: a lighter clock tree on the frozen RTL
==========================================

This run took the frozen RTL of release 1.1 to a routed database with the
floorplan and clock tree stages of f0c9baa, at 8 threads in ``build/flow``.
Only the power, timing and electrical checks of sign-off were run on it
(``signoff run ... --only power,timing,electrical``), in a checkout of
f0c9baa, because ``make signoff-base`` in the working folder started a
rebuild from synthesis once the gated RTL was committed, and was stopped.
The run decided that the layout alone does not meet the power goal.

Starting point
--------------

Release 1.1 (run 017, base) takes 59.97 mW on the sustained workload. The
power report by group (``scripts/power_groups.tcl`` on run 017's table):

.. code-block:: text

   flops                                 4598       27.523        2.630       30.156
   clock tree buffers                     975        7.859        6.911       14.771
   clock gates                             12        0.037        0.016        0.053
   hold and delay buffers                1297        0.129        0.048        0.177
   logic and data buffers               37006        3.100        6.229        9.333
   SRAMs                                    8        5.469        0.008        5.478

Every clock tree buffer was ``sg13g2_buf_8`` or ``_16``. The 401 buffers of
level 14, almost all leaves, took 7.5 mW. 704 leaves drove 4,598 flops, 379
of them at the full eight, and 69 of the full ones in the regions where the
late changes land.

Trials
------

Each idea was first sized on run 017's routed database with its own
parasitics and activity, by swapping cells and reading the power again:

================================================ ========= ==================
Change on run 017's database                     Power     Timing, slow corner
================================================ ========= ==================
none                                             59.97 mW  setup +0.088 ns
leaves to the smallest buffer for 100 ps         55.17 mW  setup +0.065 ns,
(typical)                                                  hold +0.018 ns
every tree buffer to the smallest for 100 ps     53.66 mW  setup -0.316 ns,
                                                           latency +1.03 ns
================================================ ========= ==================

Small inner buffers add a nanosecond of insertion delay and lose 0.3 ns of
setup to OCV, so only the leaves are sized. The leaves' slew bound at the
slow corner was set from the same database: 100 ps at the typical corner is
157 ps at the slow corner with routed parasitics, so 140 ps with placement
parasitics leaves room for routing.

Two clock tree trials from the same placement judged the buffer distance of
the H-tree, with power read at the clock tree stage (placement parasitics,
run 017's activity; release 1.1 reads 60.25 mW this way):

=============== ======== ============= ======================= ===============
Distance        Power    Tree buffers  Gated groups vs main    Spread, slow
=============== ======== ============= ======================= ===============
200 um          55.64 mW 1,016         -0.189 to +0.061 ns     0.515 ns
400 um          54.97 mW 948           -0.111 to +0.234 ns     0.618 ns
=============== ======== ============= ======================= ===============

The 400 um tree saves 0.7 mW but unbalances the staging groups, so 200 um
stays. A third trial moved each gate to its registers before the tree. The
builder already places each gate beside its own tree, so the moves changed
nothing and the step was dropped. The correlator enables read +0.11 to
+0.18 ns at this stage in every trial, as in release 1.1 (+0.10 to +0.19 ns),
so the enable slack was judged only after routing.

Changes (f0c9baa)
-----------------

* A register copy that takes no load is not made (11 in release 1.1).
* Leaves take the smallest of ``sg13g2_buf_2``, ``_4`` and ``_8`` for 140 ps
  at the slow corner (120 ps in the late-change regions).
* Full leaves in the late-change regions are split in two under their
  parent.
* A gate's first buffer more than 20 um from the gate moves beside it.
* The step that re-clocked late gates, which moved nothing in runs 016 and
  017, is removed.

Results
-------

.. code-block:: text

   5_cts     Clock leaf sizes: sg13g2_buf_2 568 sg13g2_buf_4 181 sg13g2_buf_8 20
   5_cts     Setup WNS 0.057 ns, hold WNS 0.022 ns (placement parasitics)
   6_route   Global route, after repair: setup WNS -0.200 ns, hold WNS 0.099 ns, 0 congested gcells
   6_route   Detailed route: 0 violations, 0 antenna violations
   6_final   Setup WNS 0.208 ns (slow), hold WNS 0.035 ns (fast), 0 slew and capacitance violations

   PASS  power        4 of 4 items passed, 357 s
   FAIL  electrical   19 of 28 items passed, 376 s
         fail fanout/func/slow_1p08V_125C: 14 pins over; worst clkbuf_6_36__f_clk_smp_regs/X 12 (at most 8), ...
   PASS  slack        57 of 57 items passed, 378 s

================================ ============ ============
Power on the workload            Run 017      Run 018
================================ ============ ============
flops                            30.156 mW    29.863 mW
clock tree buffers               14.771 mW    10.570 mW
clock gates                      0.053 mW     0.047 mW
hold and delay buffers (count)   0.177 (1297) 0.175 (1225)
logic and data buffers           9.333 mW     9.343 mW
SRAMs                            5.478 mW     5.478 mW
total                            59.967 mW    55.476 mW
================================ ============ ============

The flops lose 0.29 mW, about 0.07 mW of it with the 11 copies that are
no longer made, so the slower leaf edge costs no flop power here. There are fewer hold
buffers, not more.

============================= ========== ==========
Latency, slow corner          Run 017    Run 018
============================= ========== ==========
``clk_smp`` spread            1.021 ns   0.600 ns
up capture read group         +0.707 ns  +0.204 ns
other gated groups            -0.176 to  -0.150 to
                              +0.130 ns  +0.126 ns
worst gate enable             +0.421 ns  +0.388 ns
rounding path                 +0.236 ns  +0.567 ns
update engine paths           +0.584 ns  +0.476 ns
select and swap paths         +0.683 ns  +0.568 ns
============================= ========== ==========

Gated groups are against the main tree's mean, from
``scripts/clock_skew.tcl`` with the sign-off parasitics.

Faults found
------------

* Splitting a full leaf put the copy on the leaf's parent, which took 14
  parents past the fanout limit of 8 (up to 12). The sign-off electrical
  check fails on them. Fixed in cffab78: the leaf hands one sink to a sibling
  of the same parent within 60 um, and splits only under a parent with
  room. The stage now stops on any clock net over the limit.
* The leaf step took SRAM clock drivers for leaves, because the SRAM
  master counts as sequential, and sized them down to ``sg13g2_buf_2``. The
  plan keeps their 8x edge. Fixed in b5f4d34.

Decision
--------

The layout alone gives 55.48 mW, 1.48 mW over the goal, with the tree at
10.6 mW, of which about 2.9 mW is the switching of the flops' own clock
pins. The rest of the flop power (27.2 mW internal) moves only if the clock
stops, so the plan's last step was taken: enable registers that hold on
most cycles go behind clock gates (run 019).

Not run on this database: the rest of the sign-off run, the own checks and
the late changes.
