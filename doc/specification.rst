Echo canceller specification
============================

The ``echo_canceller`` block removes the ring-around echo of a full-duplex
coax line amplifier. It carries two directions, downstream (``dn``) and
upstream (``up``). Each direction's DAC output leaks through the couplers into
the other direction's ADC, and each direction subtracts an estimate of that
leakage before it sends its samples on to its own DAC. The estimate comes from
a polyphase FIR whose coefficients adapt from blocks of captured samples.

The block is built flat, as one level, in IHP SG13G2 with eight SRAMs. Each
direction takes two 10-bit samples per ``clk_smp`` cycle and sends two,
without stalls. The block is implemented for the 150 MHz grade (300 MS/s),
which also serves the 140 MHz products (280 MS/s). The sample equations, the packet format, the registers, the
memory windows and the outcome of requests that meet are given in the
*Echo canceller interface* note. We refer to its sections here and do not
repeat its figures.

Clocks and modes
----------------

``clk_smp`` comes from the converters. It clocks the sample path, the
adaptation units, the register file and all eight SRAMs. ``clk_mgmt`` is
asynchronous to it and clocks only the packet engine and its side of the
bridge.

========= =============== =============== ============= ===========
Mode      ``clk_smp``     ``clk_mgmt``    ``test_mode`` ``scan_en``
========= =============== =============== ============= ===========
func      6.666 ns        40 ns           0             0
shift     40 ns           40 ns           1             1
capture   6.666 ns        40 ns           1             0
========= =============== =============== ============= ===========

============ ================= ================
Clock        Setup uncertainty Hold uncertainty
============ ================= ================
``clk_smp``  200 ps            50 ps
``clk_mgmt`` 1 ns              1 ns
============ ================= ================

Release 1.0 was closed at 7.142 ns (140 MHz). The 150 MHz grade keeps the
uncertainties, the OCV, the port budgets in ns and every cycle count at the
ports, so a 140 MHz product runs the same block with more slack. Only the
alignment setting differs between the grades (section Pipeline and latency).

The uncertainties apply in all three modes. Setup and hold are closed at the
slow corner (1.08 V, 125 C) with 5% OCV, and hold is closed at the fast corner
as well.

The only signals that cross between the domains are these:

* the bridge's request and acknowledge, each through a ``sync_bit``
* the bridge payloads, which are held stable while they are sampled
* the synchronized ready level of the ``clk_smp`` side, seen by the packet
  engine
* the two reset inputs, each through a ``reset_sync`` in its own domain

Each crossing is bounded by ``set_max_delay`` with a written reason. No
blanket false path is used between the clocks.

Ports
-----

The port list and the widths are in the interface note, section Ports. The
table below adds the die edge and the timing budget of each group. Minimum
input and output delays are 0 ns. Inputs are driven by ``sg13g2_buf_4``,
and outputs drive 10 fF.

=============================================================== ====== ============ ========================
Ports                                                           Edge   Clock        Budget
=============================================================== ====== ============ ========================
``dn_adc_data``                                                 west   ``clk_smp``  input 2.5 ns
``dn_dac_data``                                                 west   ``clk_smp``  output 2.9 ns
``up_adc_data``                                                 east   ``clk_smp``  input 2.5 ns
``up_dac_data``                                                 east   ``clk_smp``  output 2.9 ns
``agc_gain``                                                    south  ``clk_smp``  input 3.6 ns
``cfg_rx_data``, ``cfg_rx_valid``, ``cfg_rx_ready``             south  ``clk_mgmt`` input and output 20 ns
``cfg_tx_data``, ``cfg_tx_valid``, ``cfg_tx_ready``             south  ``clk_mgmt`` input and output 20 ns
``clk_smp``, ``clk_mgmt``, ``rst_smp_n``, ``rst_mgmt_n``        south
``scan_en``, ``test_mode``                                      south               static in each mode
``scan_in``, ``scan_out``                                       south  shift        input and output 10 ns
=============================================================== ====== ============ ========================

The scan ports are declared in the RTL from the start, with ``scan_out`` tied
low until scan insertion, so that the RTL, the netlist and the LEF agree.

Units
-----

One ``canceller`` module is instantiated per direction. ``u_dn`` subtracts
from ``dn_adc_data`` an estimate built from ``up_dac_data`` and drives
``dn_dac_data``, and ``u_up`` is the mirror image. The reference of each
canceller is the other direction's DAC output register, so each canceller
takes its reference at one side of the die and subtracts at the other.

The units of one canceller, in data-flow order:

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Unit
     - Module (instance)
     - Contents
   * - Reference transport and alignment
     - ``ref_align`` (``u_align``)
     - Mid-die register, a register delay line of 0 to 31 samples selected by
       ``ALIGN``, and the arrival register, which holds tap 0. The selection
       works in samples, because an odd setting moves the two phases.
   * - Polyphase FIR
     - ``fir_polyphase`` (``u_fir``)
     - Tap line of ``TAPS`` + 1 samples, 2 x ``TAPS`` signed 10 x 10
       multipliers (one set per phase, the same coefficients for both),
       registered products and two registered adder-tree stages per phase.
       It delivers two 24-bit sums with 9 fraction bits.
   * - Subtract
     - ``subtract_stage`` (``u_sub``)
     - ADC input register, subtract register (residual and a saturated flag
       per sample) and DAC output register.
   * - Capture
     - ``capture`` (``u_capture``)
     - Writes 512-sample blocks of reference and residual into two ping-pong
       ``256x48`` SRAMs, and keeps the saturated-sample count of each bank.
   * - Correlator
     - ``correlator`` (``u_corr``)
     - Two multiply-accumulate lanes that correlate a finished block at every
       lag from 0 to ``TAPS`` - 1.
   * - Update
     - ``update_engine`` (``u_update``)
     - Adds the scaled correlation to the block's gain state and writes the
       result to the shadow bank, then requests the swap.
   * - Coefficient banks
     - ``coef_bank`` (``u_coef``)
     - Two ``256x32`` SRAMs, the 16-bit ``SELECT`` register, the loader, the
       staging and active coefficient registers, and the post-reset clear.

The shared units are the packet engine (``packet_engine``, on ``clk_mgmt``),
the two halves of the bridge (``bridge_mgmt`` and ``bridge_smp``), the
register file (``reg_file``) and the reset synchronizers.

The ADC input register sits beside the subtract stage, with no transport
register in front of it, and ``agc_gain`` is registered inside ``coef_bank``.

Capture writes one 48-bit word per cycle (two residual and two reference
samples, the upper 8 bits masked), so a block fills 256 words of one bank.
The reference written beside a residual is tap 0 delayed by four registers,
the depth from the multiply register to the subtract register (80 flops per
direction), so each word pairs a residual with the reference samples that
produced it. A block starts no earlier than six cycles after the last set
event (a change of the registered gain, a load start or restart, a
staging-to-active transfer or any select flip), and only while the active set
belongs to the current gain state and ``ADAPT`` is set. Six cycles are enough
for a new set to reach the subtract register. The saturated-sample count of a
block is stored for its bank when the block ends. An abandoned partial block
leaves it unchanged.

The correlator reads a finished block while capture fills the other bank, so
a capture write and a correlator read never meet on one bank. Each lane
handles one lag per pass and one product per cycle, so a block takes
512 x ceil(``TAPS`` / 2) cycles (2,048 at 8 taps, 3,072 at 12). This fits
inside the minimum spacing of update swaps for any accepted ``TAPS``.

The update reads the old 24-bit state of each tap from the block's gain state
in its active bank, adds the correlation shifted right by ``SHIFT``, saturates
the result and writes it to the shadow bank. It samples ``SHIFT`` at its
first read. The swap then flips the gain state's bit of ``SELECT``.

The coefficient SRAMs are addressed by {gain state, tap}, so each bank holds
16 gain states of up to 16 taps. One loader fills the staging registers
beside the multipliers, always from the current gain state's active bank. The
staging set becomes the active set, for every tap of both phases on one cycle
boundary, only after a load has run to its end. The coefficients are bits
[23:14] of each state (Q1.9). Each coefficient SRAM serves, in order of
priority, the post-reset clear, the loader, the update engine and packet
access. A gain state that changes faster than a load completes would restart
the loader in every cycle and keep the other two off its bank for as long.
The loader therefore counts its reads without a break and leaves one cycle
free after 2 x ``TAPS`` of them. A load restarted once never reaches that
count, so only a gain that keeps changing costs the loader a cycle. The
outcomes of requests that meet, with their longest waits, are listed in the
interface note, section Requests that meet.

Pipeline and latency
--------------------

Cycle numbers below are relative to cycle ``t``, in which a reference pair is
on the other direction's DAC port, with an alignment of 0.

======== ============================================ =========================================
Cycle    Reference and estimate                       ADC
======== ============================================ =========================================
t        other direction's DAC output register
t+1      mid-die register
t+2      arrival register (tap 0)
t+3      multiply registers
t+4      tree-1 registers                             ADC pair on the port
t+5      tree-2 registers (full-precision sums)       ADC input register
t+6      subtract register (residual)                 subtract register
t+7      DAC output register, on the port             DAC output register, on the port
======== ============================================ =========================================

Capture pairs the subtract register at t+6 with tap 0 delayed through four
registers (t+3 to t+6).

We count latency from the cycle in which a sample is on one port to the cycle
in which its effect is on the other. The ADC path then takes 3 cycles and the
reference path 7, which are the figures in the interface note, section Sample
processing.

============================================ ======== =======
Path                                         Design   Bound
============================================ ======== =======
ADC port to DAC port                         3        4
reference at the other DAC port to the       7        8
subtracted estimate, alignment 0, tap 0
============================================ ======== =======

More registers cannot relieve these paths. Every register on either path
counts against its bound, and the subtract and DAC output registers count on
both. The reference needs the mid-die register to cross the die and the
arrival register to keep the 32-way selection out of the multiply cycle. The
arithmetic then needs the multiply, the two tree stages and the subtract, so
each path has one cycle left. An extra stage in the subtract path would use
both of them at once. The multiply, tree and subtract stages are therefore
closed by placement and routing, since the two reference buses cross the
middle of the die beside the SRAM strips.

The shortest analog leakage path is about 60 ns. With the equations of the
interface note, the estimate for ``adc[n]`` uses ``ref[n - 8 - D - k]``, so
the leading tap needs ``D`` of 8.4 + 3 - 7 = 4.4 cycles at 140 MHz (about 9
samples) and 9.0 + 3 - 7 = 5.0 cycles at 150 MHz (10 samples). ``ALIGN`` is
therefore set per grade, and either value leaves most of the 0 to 31 range
for longer paths.

The testbench measures these figures at the ports:

==================================== ==================================================
Figure                               Bound
==================================== ==================================================
``adc_to_dac_cycles``                at most 4
``reference_to_estimate_cycles``     at most 8
``samples_per_cycle``                at least 2 per direction, in the workload run
``update_interval_cycles``           no less than the swap spacing in the interface note
==================================== ==================================================

Sizing
------

The parameter ``TAPS`` sets the number of FIR taps per phase, the tap line,
the correlator passes and the loaded words. It is planned at 8 and accepted
from 6 to 12. The ``ID`` register reports it.

======================================================= ======================
Unit (per direction unless noted)                       Cells, 8 taps
======================================================= ======================
FIR: 16 multipliers, trees, tap line, coefficients      7,100
alignment delay (320 flops and the selection)           750
subtract, converter registers, capture reference delay  400
capture control                                         200
correlator lanes and sequencer                          1,400
update engine                                           500
coefficient bank control, loader and clear              650
packet engine, bridge, register file, resets (once)     2,500
total, both directions                                  about 24,500
======================================================= ======================

This estimate falls short of the 32,000 logic cells that the block is sized
for. Only the FIR grows with ``TAPS``, by about 1,800 cells per tap for both
directions, so the estimate reaches about 31,600 at 12 taps. We set ``TAPS``
after the first synthesis, to the value within 6 to 12 that comes nearest
32,000 logic cells, with buffers and ties left out of the count.

The first synthesis at 8 taps gave 42,623 logic cells, because the FIR keeps
its products in carry-save form (run 001). Each tap adds about 3,500 cells for
both directions, so 6 taps, with 35,640 logic cells, is the accepted value
nearest 32,000 (run 002).

``TAPS``: 6.

The planned size is therefore about 35,400 logic cells, not 32,000. The
routed design of the first full pass holds 35,442 (run 009). The ``cells``
setting of the sign-off limits (64,000) bounds the synthesized count, with
buffers, ties and scan, and is not the planned size.

Memories
--------

Each SRAM sits behind a wrapper (``sram_256x48`` or ``sram_256x32``, macro
instance ``u_macro``) with its BIST port tied off and ``A_DLY`` tied high.

.. list-table::
   :header-rows: 1
   :widths: 30 34 16 20

   * - Instances
     - Macro
     - Size (um)
     - Use
   * - ``u_dn/u_capture/u_ram0``, ``u_dn/u_capture/u_ram1``,
       ``u_up/u_capture/u_ram0``, ``u_up/u_capture/u_ram1``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 596.48 x 118.78
     - capture ping-pong, 40 of 48 bits used
   * - ``u_dn/u_coef/u_ram0``, ``u_dn/u_coef/u_ram1``,
       ``u_up/u_coef/u_ram0``, ``u_up/u_coef/u_ram1``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - coefficient banks, 24 of 32 bits used

The clock-to-output of these macros is about 5.3 ns of the 6.666 ns period
at the slow corner. Read data must therefore go straight into a flop placed
beside the macro, with no logic in front of it. That path then keeps about
0.9 ns of slack.
The address and data inputs need 1.0 to 1.16 ns of hold at the slow corner
with the clock slews we expect (0.85 ns only with a sharp edge). Hold repair
is sized for the larger figure.

Adaptation control
------------------

The interface note fixes five rules that shape the adaptation units beyond
their description above. Its section Adaptation gives the port-level
behaviour.

* ``CTRL.ADAPT`` enables adaptation and is cleared by reset, so no block is
  captured after a ``clk_smp`` reset until it is written again. Clearing it
  abandons capture and correlation. An update that has made its first read
  completes, including its swap. With ``CTRL.SINGLE`` set, the update engine
  pulses ``adapt_clear`` at the swap or the skip, and the register file clears
  ``ADAPT`` and ``SINGLE``.
* A packet writes coefficients only to the shadow bank of a gain state. The
  write sets that gain state's bit of ``PENDING``, and while it is set an
  update of that gain state is skipped when its correlation ends (no write,
  no swap, the block discarded). A write to ``COMMIT`` flips the bit of
  ``SELECT`` through the same path as an update swap and clears the
  ``PENDING`` bit. The FIR therefore only sees a set through a complete load.
* Every select flip, by update swap or by ``COMMIT``, discards finished and
  partial blocks and abandons a correlation whose update has not made its
  first read. A block is only ever used against the set it was measured with.
* The bridge payload registers have no reset. Each loads only while its own
  request (``clk_mgmt`` side) or acknowledge (``clk_smp`` side) is low, so a
  reset of one domain cannot change a payload that the other domain is
  sampling.
* The residual is ``sat10(adc - floor(estimate))``. The estimate is
  truncated before the subtraction, so the rounding change replaces only the
  floor.

Resets
------

Each reset input is asserted asynchronously and released through a
``reset_sync`` on its own clock. The outcomes seen at the ports are in the
interface note, section Resets and the configuration port.

A reset of ``clk_smp`` alone does the following:

* It clears the sample pipelines, capture, correlator and update state, the
  register file (``ADAPT`` included), ``SELECT`` and ``PENDING``. The DAC
  ports carry zero until the pipeline refills.
* After release, each ``coef_bank`` writes zero to every word of both its
  SRAMs, one word per cycle, with all four SRAMs cleared together. Loads, updates and packet
  accesses wait for the clear. The block then passes the ADC samples through
  unchanged, with all coefficients zero.
* The capture SRAMs are not cleared. Their words are undefined until a block
  has been written.
* ``bridge_smp`` holds its ready level low from reset until the clear has
  ended (at least 256 cycles, long enough for ``clk_mgmt`` to see it). It
  leaves reset only into a state that waits for the request to be low, so a
  request held across the reset is not run again. A transaction during which
  ready falls is answered with status RESET and is not executed afterwards.

A reset of ``clk_mgmt`` alone does the following:

* The packet engine discards a partial request and a partial reply, and
  drops its request line.
* ``bridge_smp`` copies the payload when it takes a request. A request whose
  synchronized request line falls before it completes is dropped without an
  acknowledge. A request already executed stays executed, and no request runs
  twice.
* The sample path, the adaptation and the registers carry on unaffected.

Clock gating and scan
---------------------

Clock gates (``clock_gate``, around ``sg13g2_slgcp_1``) stop register groups
that hold on most cycles. Their test enable is ``scan_en``, so shift reaches
every gated flop. The gates below are in each canceller unless noted, and a
gate's registers keep the load condition they would have without it.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Gate
     - Registers
     - Enable
   * - ``u_capture.u_gate_delay``
     - reference delay line (80 flops)
     - ``adapt``
   * - ``u_capture.u_gate_write``
     - capture write path
     - a word taken, or the last write in flight
   * - ``u_capture.u_gate_read``
     - capture read registers (80 flops)
     - ``read_last``, registered from a read of either macro
   * - ``u_corr.u_gate``
     - correlator
     - block start, a result taken, or any stage busy
   * - ``u_update.u_gate``
     - update engine, apart from the swap interval count
     - block start, or not idle
   * - ``u_coef.u_staging_gate``
     - staging set
     - ``read2_valid``
   * - ``u_coef.u_active_gate``
     - ``active_set`` (10 x ``TAPS`` flops)
     - ``active_enable``, registered from ``read2_valid & read2_last``
   * - ``u_coef.u_read0_gate``, ``u_coef.u_read1_gate``
     - ``ram0_data``, ``ram1_data`` (24 flops each)
     - ``read0_enable``, ``read1_enable``, registered from a read of their
       own macro
   * - ``u_coef.u_packet_data_gate``
     - ``mem_rdata_reg`` (24 flops)
     - ``packet_data_enable``, registered from ``packet_read1_valid`` or
       ``packet_read2_valid``
   * - ``u_regs.g_direction[].u_swap_gate``, one per direction
     - ``swap_count``, ``swap_time`` (48 flops)
     - ``swap_enable``, registered from ``swap_next`` of that direction's
       update engine
   * - ``u_bridge_smp.u_reply_gate``, shared
     - ``payload_data``, ``payload_status``
     - ``reply_enable``, registered from ``take`` or ``busy``

The last five rows were added for power. The release 1.1 power report gave
each flop about 6.5 uW at 150 MHz from its clock pin alone, and these groups
load on well under 1% of cycles of the sustained workload. Their enables
come from a flop placed beside the gate, because gate enables were the worst
timing class at 6.666 ns. A registered enable acts one edge late, so each
one is taken from the term that can make its registers load in the next
cycle:

* ``active_set`` loads at a transfer, and ``transfer_ready`` rises only the
  cycle after the last read of a load (``read2_valid & read2_last``).
* The SRAM output changes only on the edge that ends a read, so the read
  data flops need their edge in the cycle after it. These flops have no
  enable mux, because the macro output arrives late in the cycle. A skipped
  edge would only reload the value the macro still holds. Their enables
  reset to one, so the first edge after a reset still takes the macro
  output.
* ``mem_rdata_reg`` takes the read data one cycle after
  ``packet_read1_valid`` and returns to zero on the edge after that.
* ``swap_next`` is high in the last tap write and in the swap wait when at
  most one cycle of the swap interval is left. It does not look at the
  grant or at the skip of the update, so a change to the skip rule leaves it
  a superset of the swap.
* The reply payload loads only at the finish of an access, and an access is
  busy from the cycle after ``take``.

An enable that is high with no load costs power but cannot change a
register, because each load condition is kept. Apart from the read data
flops, none of these groups can load in the first cycle after a reset. The
bridge copy registers stay on the free clock. They load in the cycle the
synchronized request rises, which only the first synchronizer stage could
show a cycle earlier.

There are eight scan chains. Chains 0 to 6 hold the ``clk_smp`` flops,
stitched by location, and chain 7 holds the ``clk_mgmt`` flops. No chain
crosses a domain and no lockup latch is needed. No chain ends on the first
stage of a synchronizer. ``test_mode`` bypasses the reset synchronizers, so
the reset pins control the flops directly in capture.

Clock tree
----------

The ``clk_smp`` tree is an H-tree from the clock port, with 8x buffers at
most 200 um apart, down to leaf buffers that each drive at most eight
register clock pins (the kit's fanout limit). Each clock gate is a sink of
the main tree with a tree of its own below it. The builder counts the delay
of that tree when it balances the gate, so the gated registers arrive with
the registers of the main tree. The gate's first buffer stands beside the
gate, so that the gate cell, which has a single drive strength, never
drives a long wire.

The flops and the tree take most of the block's power, because every flop
pin and every tree buffer switches twice a cycle. We therefore size the
tree to its loads rather than to drive:

* A leaf takes the smallest buffer (``sg13g2_buf_2``, ``_4`` or ``_8``)
  that holds the slew at its register clock pins to 140 ps at the slow
  corner with placement parasitics. That is about 90 ps at the typical
  corner, where the limit is 150 ps, and leaves room for routing.
* In the regions where the late changes land (the subtract stages, the
  update engines and the register file) a leaf with eight sinks is split
  in two, and the slew bound is 120 ps, so that a flop added by an ECO can
  join a leaf there without a new buffer.
* Each SRAM clock pin has an 8x buffer of its own beside the macro, joined
  to the tree where the SRAM leads the mean register arrival by 0.4 ns.
  These drivers keep their sharp edge, because the read path and the SRAM
  input hold depend on it.

The targets of the tree, by the register latency report on the final
database at the slow corner, are a ``clk_smp`` register latency spread of
at most 0.40 ns and every gated group's mean within 0.15 ns of the mean of
the main tree. Clock pin slew is held to 150 ps at the typical corner.

Spare cells and decap
---------------------

The base layers carry spare cells, so that a change after the base masks
are made can be done in metal and via layers alone. Spares come in clusters
of 21 cells and 287 um2:

=================================== ======= ===================================
Cell                                Count   Connection in the base
=================================== ======= ===================================
``sg13g2_sdfrbpq_1`` (scan flop)    2       clock tree sink, scan chain,
                                            ``D`` tied low, ``RESET_B`` tied
                                            high
``sg13g2_nand2_1``                  2       inputs tied low
``sg13g2_nor2_1``                   2       inputs tied low
``sg13g2_inv_2``                    2       input tied low
``sg13g2_a21oi_1``                  1       inputs tied low
``sg13g2_o21ai_1``                  1       inputs tied low
``sg13g2_mux2_1``                   1       inputs tied low
``sg13g2_xor2_1``                   1       inputs tied low
``sg13g2_xnor2_1``                  1       inputs tied low
``sg13g2_buf_4``                    1       input tied low
``sg13g2_tielo``, ``sg13g2_tiehi``  4, 1    at most eight pins each
=================================== ======= ===================================

A tie cell drives at most eight pins, because the kit's fanout limit of 8
holds on tie nets too and the flow's tie repair runs before the spares
exist. The clusters near the registers that a late change is likely to
touch come first:

=================== ================================== ======== ================================
Region              Registers                          Clusters Plan
=================== ================================== ======== ================================
register file       ``STATUS`` flags of both           8        12 ``clk_smp`` flops and 8
                    directions                                  ``mux2`` within 150 um
update engine       ``u_update``, per direction        3        6 flops within 150 um
subtract stage      ``u_sub``, per direction           3        6 flops within 150 um
packet engine       ``u_packet``                       2        4 ``clk_mgmt`` flops
=================== ================================== ======== ================================

Each region's clusters stand on a ring round the centre of its registers.
The rest of the budget of 12,000 um2 goes on a grid over the standard-cell
area, with a pitch of 250 um that widens in 10 um steps until the budget
holds. The spare flops of the packet engine region are ``clk_mgmt`` sinks
on that clock's chain, so that a change there moves no sink between trees.
All other spare flops are ``clk_smp`` sinks.

The spares are made after global placement and before the scan chains are
stitched. Every spare is connected to the supplies before the logic cells
and the tie nets are marked ``dont_touch``, because the supply connection
skips a ``dont_touch`` instance. The flops are left free, since the tree
builder stops on a ``dont_touch`` sink and the hold repair cannot buffer a
``dont_touch`` flop's scan output. Once legalized, every spare is set FIRM,
and its place and master are stored on the instance, so that no later
legalization, ECO or repair moves it and the spare report can tell if one
changed.

Decap is placed once, just before the routing stage's detailed route, and
set LOCKED. The kit's decap masters are spacer cells, which every later
fill removal would otherwise delete, and decap placed again beside routed
wires breaks rule M1.b. Only the 8-site decap stays, and only within 15 um
of a clock buffer or an FIR product register, which switch every cycle. No
decap stands within 30 um of the registers of the subtract stages, the
update engines, the direction registers and the capture saturation counts,
so the late changes keep their room, and the small gaps everywhere stay
free for the repair stage's hold buffers. Decap does not count towards
utilization.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle 1.6 times as wide as it is tall, with a keep-out
at the north-east corner for the converters' trim fuse bank. The keep-out is a
quarter of the die width by a third of its height and is blocked for
placement and routing. Utilization is cell area (no fill or decap) plus SRAM
area, over the core area less the keep-out, with a target of 46%. The
platform places the core 17.5 um inside the die on each side.

The SRAM area follows from the macro sizes:

====================================== =================
Item                                   Area (um2)
====================================== =================
4 x 596.48 x 118.78 (capture)          283,400
4 x 416.64 x 118.78 (coefficients)     197,954
SRAM                                   481,354
cells after clock tree and repair      640,000 (estimate)
total                                  1,121,354
needed at 46%                          2,437,726
====================================== =================

With a die ``W`` wide and ``H`` tall, ``W = 1.6 H``, the core is
(``W`` - 35) x (``H`` - 35) and the keep-out takes
(``W``/4 - 17.5) x (``H``/3 - 17.5) of it. Setting the core less the keep-out
to 2,437,726 um2 gives ``H`` = 1,316 um and ``W`` = 2,105 um. We round up to
2,110 x 1,320 um:

====================================== =======================
Item                                   Value
====================================== =======================
die                                    2,110 x 1,320 um
core                                   2,075 x 1,285 um, 2,666,375 um2
keep-out on the die                    527.5 x 440 um
keep-out inside the core               510 x 422.5 um, 215,475 um2
core less keep-out                     2,450,900 um2
utilization                            45.8%
====================================== =======================

The cell area was an estimate, so the outline is fixed at RTL freeze from
the measured one. The first routed run came to 642,042 um2 of cells after the
clock tree and every repair, which is the estimate, and filled 45.96% of the
first outline (run 005). That leaves no room for the two late changes of up
to 250 cells each, so we sized the frozen outline for just under 45% with the
same rules:

====================================== =======================
Item                                   Value
====================================== =======================
die                                    2,134 x 1,334 um
core                                   2,099 x 1,299 um
keep-out on the die                    533.5 x 444.7 um
core less keep-out, as placed          2,501,073 um2
planned utilization                    44.9%
====================================== =======================

The project's utilization script measures the figure on every placed and
routed database.

Macro placement
~~~~~~~~~~~~~~~

Each direction's four SRAMs form two stacked pairs, with an 80 um channel
between the two macros of a pair. The macros are unrotated, because their
supply pins are upright Metal4 stripes that only horizontal Metal5 straps can
cross. The signal pins lie on the south edge of the macro and face the logic.
Macros in the north band are placed R0, with their pins south, and macros in
the south band MX, with their pins north.

* ``dn`` lies along the north edge, west of the keep-out. Its coefficient
  pair is nearer the west edge and its capture pair east of it. The two
  pairs span 1,013 um plus halos, within the 1,565 um of core west of the
  keep-out. A pair is 317.56 um tall, so with its halo the band is no deeper
  than the keep-out.
* ``up`` lies along the south edge, east of the south ports. Its coefficient
  pair is nearer the east edge and its capture pair west of it, which leaves
  about 900 um of the south edge for the ports and the shared units.
* The FIR and subtract stages of each direction sit beside its converter
  ports at mid-height. Each correlator and update engine sits beside its
  capture pair, between it and the coefficient pair.
* The packet engine and register file sit in the south-west, near the south
  ports.

The ``dn`` canceller thus owns the west side and the north band, and the
``up`` canceller the east side and the south band. Only the two 20-bit
reference buses and the configuration paths cross between the two regions.

Halos are at least 40 um. The channels carry soft placement blockages except
where the flops beside the macros sit.

Pins
~~~~

The ``dn`` converter ports are on the west edge and the ``up`` converter
ports on the east edge, at mid-height beside their FIR and subtract stages.
``agc_gain``, the configuration streams, the clocks, the resets and the scan
ports are on the south edge, west of the ``up`` SRAMs. The north edge carries
no pins.

Routing and power grid
~~~~~~~~~~~~~~~~~~~~~~

Signals route on Metal2 to Metal5. The SRAMs block Metal1 to Metal4 over
their area, so only Metal5 crosses them.

The grid uses Metal1 rails along the rows, horizontal Metal5 straps and
vertical TopMetal1 straps. The TopMetal1 straps are the block's supply pins,
and TopMetal2 is left to the chip. The Metal5 straps cross the Metal4 supply
stripes of every SRAM. Static IR drop must stay within 3% of the supply on
each rail, judged with feed points where the chip's TopMetal2 would reach the
TopMetal1 straps, at the pitch given in the integration notes. The chip's own
drop adds to this, so the 3% is the block's share.

Late changes
------------

Two ECOs follow netlist freeze. The first rounds the estimate half to even
instead of truncating it, on the subtract path. The second skips the update
and swap of a direction whose block saturated on more than 32 samples, and
sets a sticky flag readable by packet. Each adds or moves at most 250 cells,
with the SRAMs, pins and clock tree fixed, and new flops join existing clock
leaves and scan chains. The second is applied to the result of the first.

The base design provides for both:

* The 9 fraction bits of each sum register reach the subtract stage (36
  flops in all). The base design does not read them, so they carry a keep
  attribute with the reason beside it.
* The subtract stage keeps setup slack and placement room for a compare on
  the fraction bits and a carry-in to the subtraction. The placed timing run
  records its worst slack.
* The carry-in of each subtraction is a net driven by a tie cell, which
  carries a keep attribute. Synthesis therefore builds the subtractor with a
  variable carry, and the rounding change moves the loads of the tie cell
  onto its compare without touching the subtractor.
* The saturated-sample count of each capture bank is stored at the end of
  each block (``SAT_COUNT0``, ``SAT_COUNT1``), so the guard reads the count of
  the block it is about to use.
* ``STATUS.GUARD`` is reserved, write-one-to-clear, and kept through
  synthesis in the same way. The guard can reuse the skip that ``PENDING``
  already takes.

Each ECO patch is synthesized and counted against the 250-cell limit on the
first full netlist.

Status
------

RTL freeze: declared at commit 2c50b12. After it, an RTL change needs a reason from a report, a review or a failing test.
