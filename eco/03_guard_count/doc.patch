--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -112,10 +112,11 @@
 An update of gain state ``g`` is skipped (no write, no swap, the block is
 discarded) while ``PENDING[g]`` is 1, and also when its block holds more than
 32 saturated samples (``SAT_COUNT`` of its capture bank above 32). A skip of
-the second kind, by the update guard, sets ``STATUS.GUARD``, whether or not
-``PENDING[g]`` is 1 as well. Both are decided when the correlation ends. With
-``CTRL.SINGLE`` set, ``ADAPT`` and ``SINGLE`` clear themselves at the next swap
-or skip, and the capture bank of the block used keeps its contents.
+the second kind, by the update guard, sets ``STATUS.GUARD`` and adds one to
+``STATUS.GUARD_COUNT``, whether or not ``PENDING[g]`` is 1 as well. Both are
+decided when the correlation ends. With ``CTRL.SINGLE`` set, ``ADAPT`` and
+``SINGLE`` clear themselves at the next swap or skip, and the capture bank of
+the block used keeps its contents.
 
 Gain states and coefficient loads
 ---------------------------------
@@ -227,7 +228,8 @@
 base+0x03   SELECT       RO     0       [15:0] active bank of each gain state
 base+0x04   COMMIT       WO     \-      [3:0] gain state whose banks are swapped; reads 0
 base+0x05   STATUS       RW1C   0       [0] UPDATED: set at each update swap;
-                                        [1] GUARD: set at each skip by the update guard
+                                        [1] GUARD: set at each skip by the update guard;
+                                        [7:4] GUARD_COUNT: skips by the update guard
 base+0x06   SWAP_COUNT   RO     0       [15:0] update swaps, wrapping
 base+0x07   SWAP_TIME    RO     0       [31:0] TIMER at the last update swap
 base+0x08   SAT_COUNT0   RO     0       [9:0] saturated samples in capture bank 0's last block
@@ -251,6 +253,11 @@
 cycle in which an update of gain state ``g`` requests its first read, which is
 also the cycle of a skip, until its swap.
 
+``GUARD_COUNT`` counts the skips by the update guard since ``GUARD`` was last
+cleared, and saturates at 15. A write to ``STATUS`` with bit 1 set clears
+``GUARD`` and ``GUARD_COUNT`` together, and a write with bit 1 clear leaves
+both as they are. Writes to bits [7:4] are ignored.
+
 Memory windows
 --------------
 
@@ -317,7 +324,7 @@
 ``COMMIT`` of ``g`` and update of ``g``      BUSY; nothing changes
 update swap and a write of one to            ``UPDATED`` stays set
 ``STATUS.UPDATED``, same cycle
-skip by the update guard and a write of one  ``GUARD`` stays set
+skip by the update guard and a write of one  ``GUARD`` stays set and ``GUARD_COUNT`` is 1
 to ``STATUS.GUARD``, same cycle
 ``COMMIT`` or swap of the current gain and   the load restarts at tap 0 from the new bank
 a load in progress
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -319,7 +319,7 @@
 Adaptation control
 ------------------
 
-The interface note fixes six rules that shape the adaptation units beyond
+The interface note fixes seven rules that shape the adaptation units beyond
 their description above. Its section Adaptation gives the port-level
 behaviour.
 
@@ -336,9 +336,19 @@
   ``SELECT`` through the same path as an update swap and clears the
   ``PENDING`` bit. The FIR therefore only sees a set through a complete load.
 * An update whose block holds more than 32 saturated samples is skipped in
-  the same way and sets ``STATUS.GUARD``. ``capture`` compares the stored
-  count of the bank in flight with 32 and passes the result to the update
-  engine, which skips at the point where it checks ``PENDING``.
+  the same way, sets ``STATUS.GUARD`` and counts in ``STATUS.GUARD_COUNT``.
+  ``capture`` compares the stored count of the bank in flight with 32 and
+  passes the result to the update engine, which skips at the point where it
+  checks ``PENDING``.
+* The register file keeps the guard count (``guard_count``, 4 bits per
+  direction) beside ``GUARD``. The skip pulse ``guard_skip`` reaches each
+  count bit only through the select of a 2:1 mux, as it reaches the ``GUARD``
+  flop, because the update engine keeps little setup slack. The mux is a kit
+  cell behind the wrapper ``mux_cell``, so that synthesis keeps this shape.
+  Both data inputs are formed from registers only. The input for no skip is
+  the count held, or zero on a clearing write to ``STATUS``. The input for a
+  skip is one on a clearing write, or else the count plus one, saturating at
+  15.
 * Every select flip, by update swap or by ``COMMIT``, discards finished and
   partial blocks and abandons a correlation whose update has not made its
   first read. A block is only ever used against the set it was measured with.
@@ -362,8 +372,8 @@
 A reset of ``clk_smp`` alone does the following:
 
 * It clears the sample pipelines, capture, correlator and update state, the
-  register file (``ADAPT`` included), ``SELECT`` and ``PENDING``. The DAC
-  ports carry zero until the pipeline refills.
+  register file (``ADAPT`` and the guard counts included), ``SELECT`` and
+  ``PENDING``. The DAC ports carry zero until the pipeline refills.
 * After release, each ``coef_bank`` writes zero to every word of both its
   SRAMs, one word per cycle, with all four SRAMs cleared together. Loads, updates and packet
   accesses wait for the clear. The block then passes the ADC samples through
