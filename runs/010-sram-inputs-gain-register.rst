010: buffers at the SRAM inputs and a gain register per direction
=================================================================

The flow of d271a74 was rebuilt from the floorplan to GDS and judged by a
whole sign-off run with ``--record``. Two changes against run 009:

* At placement every SRAM input that logic drives gets its own
  ``sg13g2_buf_2`` 6 um off the pin, in the macro's register band or
  channel, and the short net from buffer to pin is kept out of later
  repair (344 buffers). In run 009 the address and data select gates of the
  SRAMs whose pins face away from their pair drove the pins directly, from
  up to 64 um away, and one such address pin slewed 0.6005 ns against its
  0.5952 ns limit.
* The floorplan stage makes the downstream ``agc_gain`` register again. Flat
  synthesis had merged both directions' registers into
  ``u_up.u_coef.gain_reg``, whose loads spanned the die. The copy takes
  every load whose fanout ends only downstream (53 loads), and each of the
  four gain inverters that served both directions gets a downstream copy.

SRAM inputs
-----------

Worst input of each SRAM at the slow corner (``scripts/sram_pins.tcl``).
Run 009 is read with sign-off's extraction of that run. Run 010 is read with
the flow's extraction, because the sign-off run had ended before the report
was added to ``make signoff``. The limit is the macros' 0.5952 ns at every
driven input. The check failed on run 009's database, which is its bad
input.

============================== ======================== ========================
SRAM                           run 009, slew / margin   run 010, slew / margin
============================== ======================== ========================
``u_dn.u_capture.u_ram0``      0.1480 ns / 75.1%        0.1317 ns / 77.9%
``u_dn.u_capture.u_ram1``      0.4009 ns / 32.6%        0.1284 ns / 78.4%
``u_dn.u_coef.u_ram0``         0.1795 ns / 69.8%        0.1267 ns / 78.7%
``u_dn.u_coef.u_ram1``         0.3115 ns / 47.7%        0.1217 ns / 79.5%
``u_up.u_capture.u_ram0``      0.1505 ns / 74.7%        0.1320 ns / 77.8%
``u_up.u_capture.u_ram1``      0.6005 ns / -0.9%        0.1401 ns / 76.5%
``u_up.u_coef.u_ram0``         0.1948 ns / 67.3%        0.1155 ns / 80.6%
``u_up.u_coef.u_ram1``         0.4849 ns / 18.5%        0.1252 ns / 79.0%
============================== ======================== ========================

The worst capacitance at an SRAM input fell from 31.5 fF to 14.4 fF, and
every SRAM input now has a fanout of one.

Sign-off
--------

.. code-block:: text

   OPEN  electrical   25 of 28 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_up.u_capture.read_word0[0]$_DFF_PN0_/Q 313.5 fF (at most 300)
   FAIL  clocks       21 of 24 items passed
         fail slew/func/typ_1p20V_25C: 154.13 ps (at most 150), u_dn.u_capture.read_word0[20]$_DFF_PN0_/CLK; 5 of 4513 pins over
   FAIL  record       0 of 1 items passed
         fail pending/*: nothing fails under the pending row echo_canceller:record: remove the row
   SIGNOFF FAIL echo_canceller (not signed off): 27 passed; failed: clocks, record; open: electrical

Every other check passed: DRC 0, LVS clean, IR drop and grid, equivalence,
RTL against the netlist, gate-level simulation, coverage and mutants.

=============================== ===================== =====================
Figure                          Run 009               Run 010
=============================== ===================== =====================
setup slack                     +0.132 ns             +0.125 ns
hold slack                      +0.040 ns             +0.034 ns
port skew, ``clk_smp``          0.303 ns              0.161 ns
clock slew, typical corner      129 ps                154 ps
cell area                       647,126 um2           647,109 um2
wire length                     2.13 m                2.09 m
power on the workload           55.4 mW              54.7 mW
=============================== ===================== =====================

Both new misses have one cause each:

* The read clocks of the capture SRAMs have small trees of their own. Where
  a branch point of such a tree falls on the lower macro of a pair, the leaf
  buffer is legalized on the far side of it from its registers in the
  channel (at y = 987 um for registers at y = 1,176 um), and the wire runs
  round the macro's end. Three such leaf nets slewed 120 to 154 ps at the
  typical corner. The clock-tree stage now moves every leaf buffer whose
  straight way to its registers meets a macro to the centre of those
  registers.
* A scan link of 1 mm between the two capture pairs loaded its flop with
  313.5 fF. The flow reported it too, but its repair at global route had
  seen less than 300 fF, and repair on extracted parasitics does not update
  the net it buffers. Slew and load are now repaired at global route with
  a 10% margin.

The record row went with the recorded figures: ``--record`` wrote them to
``runs/signoff.csv`` although the run failed. They are not committed, and
the next passing run renews them.
