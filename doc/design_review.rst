Design review
=============

The plan of the block was reviewed against the requirements before design
work began, by reviewers who had no part in writing it and who had only the
requirements and the plan. They worked concrete cases through it step by step
and recomputed its budgets, and they reported only faults that they could show
with a failing case. The plan was fixed as stated below, and the
*Echo canceller specification* holds the result. A second set of cases (C1 to
C5) came later, from the same kind of review of the adaptation and bridge
rules. Their fixes are in the *Echo canceller interface* note.

Severity is serious where the case gives wrong function or misses a target,
and moderate where it degrades function or removes margin. A test named
``test=...`` is a testbench run selected by that plusarg.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - R1
     - The capture word was written when the residual reached the subtract
       register, four stages after its reference had left tap 0. Each word then
       paired ``r[n]`` with ``x[n+8]``, so with a white reference no lag
       correlated and the coefficients never moved.
     - serious
     - Tap 0 is delayed by four registers before capture, so each word pairs a
       residual with the reference that produced it.
     - ``test=single``, ``test=workload``
   * - R2
     - A swap and a gain-change reload shared one staging set without an
       order. A gain change during correlation could load another gain's set,
       and a gain change during an update write could mix taps from both
       SRAMs.
     - serious
     - One loader, always from the current gain's active bank. A gain change
       or a flip of the current gain's select bit restarts the load, and
       staging becomes active only after a full load.
     - ``test=gain``
   * - R3
     - The ping-pong buffer gave the next update a block recorded before the
       previous swap, so each correction was applied twice and the residual
       echo oscillated.
     - moderate
     - Blocks are dropped after a swap or any set change, and capture restarts
       once the new set reaches the subtract register.
     - ``test=workload``, ``test=commit``
   * - R4
     - A block that started just after a gain change was kept although its
       first samples used the old set, so the new gain state's coefficients
       overshot at each change.
     - moderate
     - A block is kept only if one gain state and one set were in use at the
       subtract stage for all its samples.
     - ``test=gain``
   * - R5
     - The coefficient SRAMs were not written after power-up, so the first
       update read undefined data. After a ``clk_smp`` reset the select bits
       also pointed some gain states at older sets.
     - serious
     - Both coefficient banks are written with zero after each ``clk_smp``
       reset, before any load, update or packet access.
     - ``test=smp_reset``
   * - R6
     - A ``clk_mgmt`` reset dropped a request still waiting on the
       ``clk_smp`` side. The packet engine then took the late acknowledge of
       the old read as completion of a new write that never ran.
     - serious
     - The ``clk_smp`` side copies the payload when it takes a request, and
       drops without acknowledge a request whose synchronized line falls
       before completion.
     - ``test=mgmt_reset``
   * - R7
     - A short ``clk_smp`` reset between two ``clk_mgmt`` edges went unseen,
       and the held request ran again after it, reporting success on a
       cleared register file. A reset just after an acknowledge made a write
       run twice.
     - serious
     - The ``clk_smp`` side leaves reset waiting for the request to be low and
       holds ready low until the clear ends. A transaction during which ready
       falls is answered RESET and not executed afterwards.
     - ``test=smp_reset``
   * - R8
     - A single saturation counter restarted with the next block, so the
       update guard of the second late change would read the wrong block's
       count.
     - moderate
     - The saturated-sample count is stored per capture bank at the end of
       each block.
     - ``test=single``
   * - R9
     - Synthesis removes logic that nothing reads, including the 36 fraction
       bits of the sum registers and the constant reserved status bit. The
       rounding change would then rebuild them in the crowded centre,
       uncounted.
     - moderate
     - Each ECO patch is synthesized and counted against 250 cells on the
       first full netlist. A provision that must survive carries a keep
       attribute with its reason.
     - ECO patch sizing run 003 (runs/): the fraction bits and the reserved
       bit survive synthesis. The rounding patch first counted 251 cells, so
       the subtractor got a kept carry-in, after which it counts 20.
   * - R10
     - The earlier outline of 2,060 x 1,290 um reached 46% only if the core
       filled the die. With the 17.5 um core margin on each side it came to
       about 48%.
     - serious
     - The outline is derived from the core with the margin outside it, about
       2,110 x 1,320 um, and fixed at RTL freeze from measured cell area.
     - utilization script, run 002 (44.3% placed)
   * - R11
     - A capture pair placed in one row (1,233 um) did not fit in half the die
       width, so one SRAM of each pair sat in the other canceller's half.
     - moderate
     - Stacked pairs with an 80 um channel, ``dn`` along the north edge and
       ``up`` along the south edge.
     - global route run (runs/), no overflow on the first routed run
   * - R12
     - Rotated coefficient SRAMs had horizontal Metal4 supply stripes,
       parallel to the Metal5 straps, which could not join them to the grid.
     - serious
     - The macros are unrotated, with their pins facing their logic.
     - signoff grid and ir, not yet run; floorplan check script
   * - R13
     - Counted like the reference path, the ADC path took 4 cycles, exactly
       its bound, leaving no room at the subtract stage.
     - moderate
     - The transport register was dropped and the ADC input register sits
       beside the subtract stage. Latency is counted port to port (3 and 7
       cycles).
     - ``test=latency``
   * - R14
     - At alignment 0 the 32-way selection and the multiply shared one cycle,
       7.24 ns with OCV against 6.94 ns available.
     - serious
     - The delay line and its selection sit between the mid-die and arrival
       registers, so the arrival register holds tap 0.
     - placed timing run 002 (runs/): worst arrival-register path 1.398 ns
       of slack, multiply register 1.751 ns
   * - C1
     - After a ``clk_smp`` reset, adaptation would restart at once with
       ``ALIGN`` and ``SHIFT`` cleared. It would correlate against a
       misaligned reference and write a false echo into the coefficients.
     - serious
     - ``CTRL.ADAPT`` enables adaptation and is cleared by reset.
     - ``test=smp_reset``
   * - C2
     - A block finished before a swap could still be used for the update after
       it, applying a correction measured on the old set to the new one.
     - moderate
     - Each select flip discards finished and partial blocks.
     - ``test=commit``
   * - C3
     - Coefficients written by packet reached the FIR one word at a time, so
       the loop could run a set mixed of old and new taps.
     - serious
     - Packet writes go only to the shadow bank and set ``PENDING``.
       ``COMMIT`` puts the set in use through the swap path, and ``PENDING``
       blocks updates of that gain state until then.
     - ``test=conflicts``, ``test=commit``
   * - C4
     - A reset of one domain could clear a bridge payload register while the
       other domain was sampling it, so a request or reply could carry a mix
       of old bits and zeros.
     - serious
     - The payload registers have no reset and load only while their request
       or acknowledge is low.
     - ``test=smp_reset``, ``test=mgmt_reset``. RTL simulation clears all
       bits together and cannot show the fault, so the structure is held by
       the crossings check and a review of the payload registers.
   * - C5
     - The plan truncated the residual where the requirements truncate the
       estimate. The two can differ by one step whenever the estimate has a
       fraction, and the rounding change is defined on the estimate.
     - moderate
     - The residual is ``sat10(adc - floor(estimate))``.
     - ``test=vectors``, ``test=latency``

Speed grade cases (S1 to S4)
----------------------------

The 150 MHz grade was reviewed in the same way, by a reviewer who had only the
requirements, the plan and the specification's limits. Each case was checked
against measured figures before the fix was decided.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - S1
     - Scaled from the clock tree stage at 6.25 ns, FIR tree 2 would miss by
       about 0.1 ns at 6.666 ns, and it is the latency-bound path in front of
       the rounding change.
     - none after check
     - The routed timing at 6.666 ns shows tree 2 with positive slack, so no
       change is made. The worst tree 2 and rounding paths are recorded for
       every routed run of the grade.
     - run 016 (tree 2 and subtract stage in the path table)
   * - S2
     - The locked testbench drove 7.142 ns by default, so the power workload
       could miss the 1% period rule and the IR drop would rest on it.
     - none after check
     - The testbench takes ``+period_ns`` from the design file, which gives
       6.666 ns, so the workload runs at the grade's period unchanged. Power
       and IR drop are measured again.
     - sign-off power and ir of each level at 6.666 ns
   * - S3
     - The SRAM read path keeps less than 1 ns at 6.666 ns after the
       clock-to-output, OCV and uncertainty, so any select in front of a read
       register would fail.
     - moderate
     - Every read register is loaded straight from the macro pin, with no
       select in front of it, and the SRAM clocks lead the registers by about
       0.4 ns.
     - run 016 (SRAM read registers in the path table)
   * - S4
     - The alignment for the 60 ns leakage path is 4.4 cycles (about 9 samples)
       at 140 MHz and 5.0 cycles (10 samples) at 150 MHz, so one setting does
       not fit both grades.
     - moderate
     - ``ALIGN`` is a register, set per grade. The specification and the
       integration notes give both values.
     - ``test=latency`` at the testbench's own alignments; integration notes

Power recovery cases (P1 to P5)
-------------------------------

Release 1.2 cuts the power on the sustained workload from 59.97 mW to at most
54.0 mW. The plan for it was reviewed in the same way, with the release 1.1
power report as the only measured input.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - P1
     - Sizing recovery takes the subtract path down to the sign-off margin.
       The rounding ECO then adds its compare and carry-in there and must
       close it with at most 250 cells on a fixed tree. The update and swap
       enables of the update guard are exposed the same way.
     - serious
     - No recovery is added after routing. A trial of recovery on release
       1.1's routed database resized 277 cells and took setup from +0.091 to
       +0.046 ns for a saving too small to measure. In run 020 the rounding
       path kept +0.521 ns (+0.236 ns in release 1.1) and the update engine
       +0.624 ns (+0.584), but the select and swap paths fell to +0.378 ns
       (+0.683). The repair stage now sizes these paths with 0.85 ns of
       setup uncertainty, which took them to +0.662 ns in run 025, still
       0.021 ns short: an open miss. Both ECOs closed (28 and 231 cells in
       sign-off's count, run 025).
     - path classes of runs 018 to 020 and 025
   * - P2
     - A gate's clock pin is ahead of its registers by the gate and its own
       tree. Balancing the groups to the main tree moves that by about
       0.17 ns at most, so an enable driven through logic from a distant
       register fails as in release 1.0.
     - serious
     - Gates with an enable through logic stay beside that logic. Every new
       gate's enable is a flop that drives only the gate. The downstream
       correlator's enable, through logic, read +0.229 ns in run 020. The
       repair stage now buffers an enable whose gate pin sees more than
       0.5 ns of slew and sizes the enable paths with 0.5 ns of setup
       uncertainty: the least enable slack was +0.538 ns in run 025.
     - enable table of the latency report, runs 018 to 020 and 025
   * - P3
     - A register moved behind a new gate whose enable is registered loads
       one cycle late, so a coefficient swap would reach the multipliers a
       cycle late.
     - moderate
     - Each registered enable is taken from the term that makes its
       registers load in the next cycle, and every gated register keeps its
       own load condition. The bridge copy registers, whose load is known a
       cycle early only in the first synchronizer stage, stay ungated.
     - the locked testbench, cycle for cycle, and both late-change
       testbenches on the gated RTL
   * - P4
     - Smaller leaf buffers slow the clock edge, which can raise the flops'
       internal power and the SRAM hold repair and cancel part of the
       saving.
     - moderate
     - Trials are judged by tree and flop power together and by the hold
       buffers. The SRAM clock drivers keep their 8x buffers.
     - power by group and hold buffer count, runs 018 to 020
   * - P5
     - The plan counted 509 leaves, which cannot drive 4,598 flops at eight
       each. A leaf at eight sinks has no place for a flop that an ECO adds.
     - moderate
     - The count was corrected to 718 drivers. In the subtract stages, the
       update engines and the register file a full leaf hands a sink to a
       sibling, or is split under a parent with room.
     - clock leaves by region in the power report, run 020 (none full)

Spare cells and metal-only change cases (M1 to M5)
--------------------------------------------------

Release 1.3 adds spare cells and decap to the base and a third late change
made in metal and via layers only. The plan for it was reviewed in the same
way, with the requirements, the plan, the locked limits and the sign-off
tool's notes on frozen checks and ECOs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - M1
     - A cluster tied 28 pins to one ``tielo`` and one ``tiehi``, so each
       tie net drove 14 or more pins against the kit's fanout limit of 8.
       The flow's tie repair runs before the spares exist, so about 40 nets
       would fail the electrical check.
     - serious
     - One tie cell for every eight tied pins, four low and one high in a
       cluster.
     - sign-off's electrical check on each configuration, and the tie
       loads of the spare report, run 030 (passed)
   * - M2
     - The supply connection skips a ``dont_touch`` instance, and the next
       one runs after legalization, so 14 of 16 cells of each cluster would
       have no supply.
     - serious
     - The spares are connected to the supplies before any is marked
       ``dont_touch``.
     - sign-off's grid and LVS checks on each configuration, and the supply
       check of the spare report, run 030 (passed)
   * - M3
     - In revision 2 the update engine class keeps +0.119 ns. A count
       incremented in the cycle of the skip, with a carry gate, an XOR and a
       clear gate behind ``guard_skip``, adds about 0.8 ns at the slow
       corner.
     - serious
     - The skip reaches each count bit through one ``mux2``, whose data
       inputs come from registers only. The register file clusters carry 8
       ``mux2``.
     - guard paths in revisions 2 and 3 (+1.977 ns, then +1.304 ns
       through the count selects, run 029), and the revision 3 testbench
       case with a skip and a clearing write in the same cycle. Revision 2
       has no net that carries the skip alone, so a spare ``nor2`` stands
       before each ``mux2``; this stays on the pending list
   * - M4
     - The kit's decap masters are spacer cells, and every fill removal
       deletes the unlocked ones and puts back plain fill. Revision 2, where
       revision 3 starts, would hold no decap, and decap placed again beside
       wires breaks M1.b.
     - moderate
     - Decap is placed once before detailed routing and set LOCKED, away
       from the late-change registers.
     - decap count and capacitance on each final database, and sign-off's
       DRC, runs 027 and 030 (passed)
   * - M5
     - Every spare flop was a ``clk_smp`` sink, yet the packet engine runs
       on ``clk_mgmt``. Using one there would move a sink between trees and
       put a ``clk_mgmt`` flop into a ``clk_smp`` chain.
     - moderate
     - The packet engine region holds 4 ``clk_mgmt`` spare flops, sinks of
       that tree on its chain.
     - spare report by region and clock, and the scan shift through every
       chain, run 030 (passed)

Loader free cycle cases (L1 and L2)
-----------------------------------

Release 1.4 lets the coefficient loader leave one cycle free after
2 x ``TAPS`` reads without a break, so that a gain state that keeps changing
no longer starves the update engine and packet access. The change was
reviewed in the same way, with the requirements, the specification, the
interface note and the RTL change, by cases worked cycle by cycle and by
directed and random simulations of the RTL at 6 and 12 taps, which are not
part of the project. Both faults were in the interface note, and the RTL
stands.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - L1
     - The note bounded an update's time to its swap request at
       2 x ``TAPS`` x (2 x ``TAPS`` + 1) + 1 cycles (157 at 6 taps). Gain
       states that alternate between the update's read bank and its write
       bank, and pause while it waits for read data, waste the free cycles
       and make every access wait the full 2 x ``TAPS`` cycles. The swap
       request then came 175 cycles after the correlation ended (637 at 12
       taps).
     - moderate
     - The bound is ``TAPS`` x (4 x ``TAPS`` + 5) + 1 cycles, the most that
       the arbitration allows.
     - the locked testbench's case UPDATE AGAINST RESTARTED LOADS
       (``test=conflicts``), run 031 (passed); the worst case was measured
       only in the review's simulation
   * - L2
     - The note tied a load's extra cycle to two earlier changes at most
       ``TAPS`` cycles apart. A load armed during the post-reset clear starts
       when the clear ends, and one change after it was enough: the next
       load took ``TAPS`` + 10 cycles.
     - minor
     - The note counts the end of the post-reset clear as a change when it
       starts a load.
     - the review's simulation only

Checked without a fault: a free cycle on a restart, on the last tap of a
load, during the clear and on a select flip of the current gain; block
starts in capture, which do not depend on the free cycle; no mixed set and
no tap from the wrong gain or bank in one million random cycles at 6 and 12
taps; the waits of at most 2 x ``TAPS`` cycles for an update access and
(``TAPS`` + 1) x (2 x ``TAPS`` + 1) - 1 for a packet, so the reply-time
table stands; the load latencies of the note; the 5-bit read count, which
peaks at 24 at 12 taps; and timing from ``load_yield`` to the coefficient
SRAMs, +1.85 ns at the slow corner on run 031's base against its worst of
+0.063 ns.
