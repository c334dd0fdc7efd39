Echo canceller integration notes
================================

``echo_canceller`` is placed in the line amplifier SoC as one flat hard
macro. It holds the two cancellers, the packet engine and eight SRAMs, has
its own supply straps on TopMetal1 and leaves TopMetal2 to the chip.

The clock insertion delay, the power, the chain lengths and the spare map
come from run 031 (commit f7b79aa, release 1.4). Every other measured
figure below comes from run 017 (commit
94a6286, release 1.1 at 150 MHz), either from its routed databases, from the views made of
them or, for the IR drop, from its sign-off runs. The budgets come from the
constraints of each mode. Both
revisions keep the outline, pins, SRAMs and clock tree of the base design, so
the outline, pin and supply figures hold for them too. Their timing,
netlists, parasitics and chain lengths come from their own databases.

Outline and keep-out
--------------------

================================ =====================================
Item                             Run 017
================================ =====================================
die                              2,134 x 1,334 um, origin at (0, 0)
core                             (17.76, 18.90) to (2,116.32, 1,315.44) um
keep-out                         534 x 445 um, (1,600, 889) to (2,134, 1,334) um
SRAMs                            eight, four in the north band, four in the south band
================================ =====================================

The keep-out at the north-east corner is for the converters' trim fuse bank.
A quarter of the die width by a third of its height is 533.5 x 444.7 um, and
the block rounds it outward to whole microns. Inside the block it is blocked
for placement and for routing on Metal1 to TopMetal1, and it holds no cell,
pin or supply strap. In the LEF abstract the
corner is left open on every layer, so that the chip can place the fuse bank
there and route to it. The abstract also carries an ``OVERLAP`` polygon of
the L-shaped outline, which tells the chip placer that the corner is free.
A placer that ignores ``OVERLAP`` sees the full rectangle, and the fuse bank
must then be placed by hand.

The abstract obstructs Metal1 to TopMetal1 over the rest of the outline,
because every layer up to TopMetal1 carries the block's own wiring or straps.
Each pin is cut out of the obstruction of its layer with one minimum spacing
around it.

Pins
----

Signal pins are 0.20 x 0.72 um rectangles on the die edge. The north edge
carries no pins. The spans below are pin centres along their edge. The
centres lie on the block's own routing grid, 0.48 um in x for the Metal2
pins and 0.42 um in y for the Metal3 pins, counted from the block's origin.
The block should therefore be placed so that this grid falls on the chip's
tracks.

=============================================== ====== ======= =================
Ports                                           Edge   Layer   Span (um)
=============================================== ====== ======= =================
``dn_adc_data[19:0]``                           west   Metal3  y 595.98 to 635.88
``dn_dac_data[19:0]``                           west   Metal3  y 637.98 to 677.88
``up_adc_data[19:0]``                           east   Metal3  y 635.88 to 675.78
``up_dac_data[19:0]``                           east   Metal3  y 677.88 to 717.78
``scan_in[7:0]``                                south  Metal2  x 81.12 to 97.92
``scan_out[7:0]``                               south  Metal2  x 100.32 to 117.12
``clk_smp``                                     south  Metal2  x 222.72
``test_mode``, ``scan_en``                      south  Metal2  x 796.32, 798.72
``rst_smp_n``, ``rst_mgmt_n``, ``clk_mgmt``     south  Metal2  x 801.12, 803.52, 805.92
``cfg_tx_valid``, ``cfg_tx_ready``              south  Metal2  x 808.32, 810.72
``cfg_tx_data[7:0]``                            south  Metal2  x 813.12 to 829.92
``cfg_rx_valid``, ``cfg_rx_ready``              south  Metal2  x 832.32, 834.72
``cfg_rx_data[7:0]``                            south  Metal2  x 837.12 to 853.92
``agc_gain[3:0]``                               south  Metal2  x 793.92 to 861.12
=============================================== ====== ======= =================

The downstream converters must sit west of the block and the upstream
converters east of it. Their routes to the pins have to fit the port budgets
below, which leave no margin for a detour round the die.

Every signal pin of the abstract carries the gate and diffusion areas of the
cell pins on its net (``ANTENNAGATEAREA`` on the 68 inputs,
``ANTENNADIFFAREA`` on the 58 outputs), taken from the kit's LEF. Without
them the chip's antenna check would see the wires to the inputs end on
nothing.

Supplies
--------

``VDD`` and ``VSS`` are brought out as vertical TopMetal1 straps, which are
the block's supply pins. Horizontal Metal5 straps cross the Metal4 supply
stripes of the SRAMs and are internal.

=========== ========= ======= ============================= ====================
Net         Layer     Straps  Centres (x, um)               Width and pitch (um)
=========== ========= ======= ============================= ====================
``VDD``     TopMetal1 28      69.16 to 2,110.36             2.2 at 75.6
``VSS``     TopMetal1 28      31.36 to 2,072.56             2.2 at 75.6
``VDD``     Metal5    24      over the SRAMs only           2.0 at 20.0
``VSS``     Metal5    24      over the SRAMs only           2.0 at 20.0
=========== ========= ======= ============================= ====================

The TopMetal1 straps run from y = 18.3 um to 1,315.7 um. The seven straps of
each net that lie under the keep-out stop at y = 887.4 um, below it.

The chip grid must cross the block with horizontal TopMetal2 straps of both
nets at a pitch of 75.6 um, ``VDD`` at y = 37.8 + n x 75.6 um and ``VSS`` at
y = 75.6 + n x 75.6 um, with a via at every crossing with a TopMetal1 strap of
the same net. The block's static IR drop was judged with a feed point at each
such crossing (441 on ``VDD``, 434 on ``VSS``). A coarser chip grid raises
the block's drop, and the figure below no longer holds.

============ ============ ==================
Rail         Limit        Run 017
============ ============ ==================
``VDD``      3%           0.104%
``VSS``      3%           0.096%
============ ============ ==================

The 3% is the block's share of the supply drop, because the drops of the chip
grid and the block add. The chip's own grid may therefore drop the chip limit
less the block's measured figure.

Clocks and resets
-----------------

``clk_smp`` comes from the converters at up to 150 MHz and ``clk_mgmt`` from
the telemetry link at 25 MHz. The two clocks are asynchronous to each other,
and each crossing inside the block passes a synchronizer or a held payload.
The block is closed at 6.666 ns (150 MHz), so it serves the 140 MHz products
as well. Both resets are asynchronous and active low, and each is released
inside the block through a synchronizer of its own domain.

Insertion delay runs from the clock pin to the clock pins of the registers.
We measured it on the views of run 031 (commit f7b79aa, the release 1.4
run) with each corner's parasitics in a session of its own, with an ideal
edge at the pin (no driving cell) and the 5% OCV of the constraints. Each
register counts midway between its early and late arrival. SRAM clock pins
and clock gates are not among the registers, and the 80 spare flops are.
The chip balances its tree to the mean of each corner.

============ ======== ========= ============ ============ ============
Clock        Corner   Registers Minimum (ns) Mean (ns)    Maximum (ns)
============ ======== ========= ============ ============ ============
``clk_smp``  slow     4,511     1.650        1.881        2.199
``clk_smp``  typical  4,511     1.043        1.184        1.394
``clk_smp``  fast     4,511     0.711        0.800        0.940
``clk_mgmt`` slow     173       0.604        0.634        0.675
``clk_mgmt`` typical  173       0.377        0.396        0.419
``clk_mgmt`` fast     173       0.253        0.263        0.277
============ ======== ========= ============ ============ ============

The revisions were measured the same way on their views of run 031. Their
``clk_smp`` means differ from the base by at most 1 ps (revision 2 slow:
1.650, 1.882 and 2.202 ns), so the table holds for them. Release 1.3's
slow ``clk_smp`` figures were 1.610, 1.894 and 2.425 ns (run 030).

Power on the sustained workload at 6.666 ns (sign-off's power check,
typical corner, extracted parasitics, run 031): base 53.655 mW, revision 1
53.732 mW, revision 2 53.739 mW, against the goal of 54.0 mW and 53.439,
53.521 and 53.529 mW in release 1.3 (run 030). The spare flops take 0.511
mW of the base's figure.

The port budgets count from the mean arrival at the registers, not from the
clock pin. The chip's clock for the converters and the AGC must therefore
reach their registers at the block's mean ``clk_smp`` arrival, and the
telemetry link's clock at the mean ``clk_mgmt`` arrival.

The Liberty models hold the insertion delay inside their arcs and also give
it as ``min_clock_tree_path`` and ``max_clock_tree_path`` (1.421 and 2.199 ns
for ``clk_smp`` at the slow corner, run 031). The minimum is lower than in the table
because the model also counts the SRAM clock pins and has no OCV derate. The
chip's tree must treat the block's clock pins as sinks with that latency
behind them, so that the converters' registers are clocked at the block's
mean arrival.

The chip must time the block with propagated clocks. With ideal clocks,
OpenSTA takes the tree path off every arc of the model, and with both corner
models in one session it takes the tree path of the library read first at
every corner. In our trial on the views of run 009, with ideal clocks and both models loaded, the
fast arrival at ``dn_dac_data[0]`` came out at -1.60 ns, which is the fast
clock-to-output of 1.115 ns less the slow tree path of 2.716 ns. With
propagated clocks it was 1.115 ns.

Alignment setting
-----------------

The alignment register of each direction (``ALIGN`` in the interface note)
must match the grade of the converters, because the leakage path is fixed in
ns and the pipeline in cycles. For the shortest leakage path of about 60 ns
the leading tap needs these settings:

============ ============ =================== =====================
Grade        ``clk_smp``  Leakage path        ``ALIGN``
============ ============ =================== =====================
140 MHz      7.142 ns     8.4 cycles          4.4 cycles, 9 samples
150 MHz      6.666 ns     9.0 cycles          5.0 cycles, 10 samples
============ ============ =================== =====================

Each setting is the leakage path plus the 3 cycles from ADC to DAC, less the
7 cycles from reference to estimate. A longer leakage path takes a larger
setting, up to 31 samples.

Port budgets
------------

The hand-off SDC of each mode holds these budgets. The figures are the
largest input or output delay that the chip may use, counted from the mean
register arrival of the clock named. Every minimum input and output delay is
0 ns. The budgets assume a driver no weaker than ``sg13g2_buf_4`` at each
input and at most 10 fF on each output.

================================================ ========== ======= ======= =======
Ports                                            Clock      func    capture shift
================================================ ========== ======= ======= =======
``dn_adc_data``, ``up_adc_data`` (in)            clk_smp    2.5 ns  2.5 ns  10 ns
``dn_dac_data``, ``up_dac_data`` (out)           clk_smp    2.9 ns  2.9 ns  10 ns
``agc_gain`` (in)                                clk_smp    3.6 ns  3.6 ns  10 ns
``cfg_rx_*``, ``cfg_tx_*``                       clk_mgmt   20 ns   20 ns   20 ns
``scan_in[6:0]``, ``scan_out[6:0]``              clk_smp    1.67 ns 1.67 ns 10 ns
``scan_in[7]``, ``scan_out[7]``                  clk_mgmt   10 ns   10 ns   10 ns
================================================ ========== ======= ======= =======

``clk_smp`` runs at 6.666 ns in func and capture and at 40 ns in shift, where
each budget becomes a quarter of the period. ``clk_mgmt`` runs at 40 ns in
every mode. The resets have no budget. Each is bounded by one period of its
own clock in that mode, from the pin and with no hold check, because it
asserts asynchronously and in test mode reaches every flop of its domain.

Test
----

``scan_en`` and ``test_mode`` must be held low in functional operation. In
capture ``test_mode`` is high and ``scan_en`` low, and in shift both are
high. ``test_mode`` bypasses the two reset synchronizers, so the reset pins
control the flops directly. Chains 0 to 6 shift on ``clk_smp`` and chain 7
on ``clk_mgmt``, both at 25 MHz. The lengths below were traced from scan
input to scan output through the routed database.

====== ============ ==============================
Chain  Clock        Base and revisions (run 031)
====== ============ ==============================
0 to 5 ``clk_smp``  645 each
6      ``clk_smp``  641
7      ``clk_mgmt`` 173
====== ============ ==============================

No late change adds a flop: the rounding patch is combinational and the
update guard uses the kept ``STATUS.GUARD`` flops. The chains hold 4,684
flops, the 80 spare flops and the 12 of the loaders' read counts included.
The lengths were traced by the scan shift simulation on each database of
run 031 and are the same in all three. The floorplan stage copies the
registers that serve both cancellers, so the chains hold more flops than
the RTL names.

Spare cells and metal-only changes
----------------------------------

The base layers hold 40 clusters of spare cells, 760 cells and 11,467 um2
in all, for changes made after the base masks in metal and via layers
only. A cluster holds 2 scan flops, 2 ``nand2``, 2 ``nor2``, 2 ``inv_2``,
an ``a21oi``, an ``o21ai``, a ``mux2``, an ``xor2``, an ``xnor2``, a
``buf_4`` and 5 tie cells. Every spare is FIRM and carries its region as an
instance property (``spare_region``). Names follow
``spare_REGION_INDEX_CELL``.

============= ======== ============ ================== =============================
Region        Clusters Flop clock   Centre (um)        Registers served
============= ======== ============ ================== =============================
``regs``      8        ``clk_smp``  874, 562           ``STATUS`` flags, both
                                                       directions
``dn_update`` 3        ``clk_smp``  311, 889           ``u_dn.u_update``
``up_update`` 3        ``clk_smp``  1,568, 417         ``u_up.u_update``
``dn_sub``    3        ``clk_smp``  232, 629           ``u_dn.u_sub``
``up_sub``    3        ``clk_smp``  1,554, 683         ``u_up.u_sub``
``packet``    2        ``clk_mgmt`` 687, 464           ``u_packet``
``grid``      18       ``clk_smp``  260 um pitch       the rest of the standard-cell
                                                       area
============= ======== ============ ================== =============================

Each region's clusters lie within 63 um of the centre of its registers.
The spare flops are sinks of their clock's tree, on leaves of the main tree,
with ``D`` tied low and ``RESET_B`` tied high, and they sit in the scan
chains like any other flop: 76 ``clk_smp`` spares in chains 0 to 6 and the
4 ``clk_mgmt`` spares in chain 7. Using a spare flop therefore changes
neither the tree nor the chains. The picture of release 1.4 in ``runs/``
marks every cluster.

A metal-only change is made as the project made revision 3 on the layout of
release 1.3 (its scripts run at commit 0b39195):

1. The changed RTL is synthesized twice, once as usual for equivalence, and
   once with only the spare masters allowed, for the patch.
2. The patch generator compares the start database's netlist with the
   second netlist, and maps every new flop and gate onto the nearest free
   spare of its master, with constants taken from spare tie nets that have
   room under eight pins.
3. The ECO script on the routed database of the previous revision opens an
   incremental global route, moves spare input pins from their tie nets to
   design nets, connects spare outputs, removes the wires of every touched
   net, and routes them. Antenna violations are fixed by layer jumpers
   only. No instance is added, removed, resized or moved, and fill and
   decap stay as they are.
4. Sign-off's frozen check compares the result with the start database
   (``base_layers``, ``clock_tree``, ``pins``, ``pin_order``, ``outline``),
   equivalence is proved against the resynthesized RTL, and the spare report
   lists the spares that the change used.

Decap (``sg13g2_decap_8``) fills gaps beside the clock buffers and the FIR
product registers and is LOCKED. It counts towards neither utilization nor
the spare budget.

Hand-off views
--------------

``make views`` builds the views of the base design and of both revisions,
each from its own routed database, into ``build/views/DESIGN/``. A revision
that is not yet built stops the target, and ``make views VIEW_DESIGNS=base``
then builds the base alone. Nothing of it is committed. In run 031 the views
of all three configurations were built and every read-back below passed,
and the broken views failed their read-back.

================================= ============================================ ============================================
View                              Made by                                      Read back by
================================= ============================================ ============================================
``echo_canceller.gds``            copy of the flow's stream, with the SRAM     KLayout, which finds one top cell, the
                                  layouts merged                               outline of the LEF, layers Activ to
                                                                               TopMetal1 drawn, TopMetal2 empty, both SRAM
                                                                               cells placed with their devices and a label
                                                                               on every pin
``echo_canceller.lef``            ``write_abstract_lef``, with obstructions,   OpenROAD with the kit's LEFs, which finds a
                                  ``OVERLAP`` and antenna areas added by       block macro, a shape on every signal
                                  script                                       pin, supply pins on TopMetal1, obstructions
                                                                               on Metal1 to TopMetal1 and ``OVERLAP``, and
                                                                               a gate area on every input. OpenROAD then
                                                                               routes a stand-in chip (see below) with no
                                                                               router violation
``echo_canceller_func_slow.lib``, ``write_timing_model`` in one session a      OpenROAD, with the cell in a wrapper and
``_func_typ.lib``,                model, from the mode's SDC without           every model loaded as a corner of its own,
``_func_fast.lib``,               ``set_driving_cell`` and the corner's SPEF,  which finds one library of the file's name,
``_capture_slow.lib``,            supplies turned into ``pg_pin``              the pins of the LEF and both clock pins. It
``_capture_fast.lib``,                                                         finds every converter, AGC and configuration
``_shift_slow.lib``,                                                           pin timed in func and capture, and every
``_shift_fast.lib``                                                            scan pin in shift, on the clock of its
                                                                               interface or chain. In each mode the
                                                                               clock-to-output must fall from slow to
                                                                               typical to fast, and capture and shift must
                                                                               leave less reset slack than func
``echo_canceller.v``              ``write_verilog`` without supplies           Yosys with the cell Liberty
                                                                               (``hierarchy -check``), and OpenROAD when
                                                                               it reads the SDC files
``echo_canceller_power.v``        ``write_verilog -include_pwr_gnd``           Yosys with the kit's LEF macros as cells
                                                                               (``hierarchy -check``), which also finds
                                                                               the ``VDD`` and ``VSS`` ports
``echo_canceller_slow.spef``,     copies of the flow's extraction, and for     OpenROAD, which reads each for the models of
``_typ.spef``, ``_fast.spef``     typical the slow copy with ``*C_UNIT 1 PF``  its corner and finds every driver with a
                                                                               load annotated
``echo_canceller_func.sdc``,      each mode's constraints read on the routed   OpenROAD with the netlist, which finds every
``_capture.sdc``,                 database with the parasitics of both         pin, port and clock that the file names and
``_shift.sdc``                    corners, then written by ``write_sdc``       both clocks propagated
================================= ============================================ ============================================

Notes on the views:

- The netlist without supplies is the one for simulation and for timing with
  the SPEF. The netlist with supplies is for LVS at the chip level. Neither
  holds fill cells.
- The three SPEF files come from one extraction with the platform's rules.
  The slow file scales every capacitance by 1.12 and the fast file by 0.88
  through its ``*C_UNIT`` line, and the typical file scales by 1.
- The SDC files are self-contained. ``write_sdc`` resolves the mean-arrival
  reference registers, the periods and the common constraints into plain
  commands, so no other file is sourced. The reasons for each exception stand
  in the mode constraints of the repository.
- The Liberty models hold scalar setup and hold values and clock-to-output
  tables over load. They carry no OCV derate, because ``write_timing_model``
  sets the derates aside, so the chip applies its own.
- Each model's library is named after its file (``echo_canceller_shift_slow``
  in ``echo_canceller_shift_slow.lib``). The typical models use the kit's
  1.20 V, 25 C libraries of the cells and SRAMs.
- The models of all three modes have the same arcs, because the setup
  checks of the scan flops do not depend on the scan enable. The capture and
  shift models agree to within 0.1 ps. They differ from the func models at
  the resets, which reach every flop of their domain when ``test_mode`` is
  high. In the base models of release 1.0 at the slow corner, ``rst_smp_n``
  needs 2.54 ns of setup to ``clk_smp`` in capture and shift, and -1.49 ns
  in func.
- The reports folder beside the views holds the measured insertion delays,
  the chain lengths, the pin and strap figures of these notes, and the log of
  every read-back.

The stand-in chip leaves 240 um beside the block on the west and east and
210 um on the south and north. It holds the block on the grid of its pins, one
buffer in the middle of the keep-out for the fuse bank, and all its own pins
on the north edge, so that most wires run round the block. On the views of
the base and both revisions in runs 015 and 017, the router reached all 128
nets, the two of the buffer inside the keep-out included,
with no violation.

``make views-bad-test`` copies the base views and breaks one at a time: the
LEF, a model, each netlist and the GDS cut to half their length, a LEF
without obstructions, a LEF that obstructs the keep-out, a fast func model
that is a copy of the slow one, a shift model that is a copy of the func one,
each under the library name of the model it replaces, and a func SDC whose
reference register is not in the netlist. Every read-back failed on its own
broken view on the base views of run 017. With the keep-out obstructed, global routing of the
stand-in chip stopped on congestion (GRT-0116).

What was not run
----------------

- Capture and shift models at the typical corner. Only func is made there.
- A chip-level antenna check and a placement check with the fuse bank in
  the keep-out. The stand-in chip places its buffer by hand and only routes.
- DRC and LVS of the GDS copy itself. The copy is byte for byte the flow's
  stream, which sign-off checks.
