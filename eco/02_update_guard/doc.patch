--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -110,9 +110,12 @@
 ``SWAP_COUNT`` can still change once after the write.
 
 An update of gain state ``g`` is skipped (no write, no swap, the block is
-discarded) while ``PENDING[g]`` is 1. With ``CTRL.SINGLE`` set, ``ADAPT``
-and ``SINGLE`` clear themselves at the next swap or skip, and the capture bank
-of the block used keeps its contents.
+discarded) while ``PENDING[g]`` is 1, and also when its block holds more than
+32 saturated samples (``SAT_COUNT`` of its capture bank above 32). A skip of
+the second kind, by the update guard, sets ``STATUS.GUARD``, whether or not
+``PENDING[g]`` is 1 as well. Both are decided when the correlation ends. With
+``CTRL.SINGLE`` set, ``ADAPT`` and ``SINGLE`` clear themselves at the next swap
+or skip, and the capture bank of the block used keeps its contents.
 
 Gain states and coefficient loads
 ---------------------------------
@@ -224,7 +227,7 @@
 base+0x03   SELECT       RO     0       [15:0] active bank of each gain state
 base+0x04   COMMIT       WO     \-      [3:0] gain state whose banks are swapped; reads 0
 base+0x05   STATUS       RW1C   0       [0] UPDATED: set at each update swap;
-                                        [1] GUARD: reserved, reads 0
+                                        [1] GUARD: set at each skip by the update guard
 base+0x06   SWAP_COUNT   RO     0       [15:0] update swaps, wrapping
 base+0x07   SWAP_TIME    RO     0       [31:0] TIMER at the last update swap
 base+0x08   SAT_COUNT0   RO     0       [9:0] saturated samples in capture bank 0's last block
@@ -314,6 +317,8 @@
 ``COMMIT`` of ``g`` and update of ``g``      BUSY; nothing changes
 update swap and a write of one to            ``UPDATED`` stays set
 ``STATUS.UPDATED``, same cycle
+skip by the update guard and a write of one  ``GUARD`` stays set
+to ``STATUS.GUARD``, same cycle
 ``COMMIT`` or swap of the current gain and   the load restarts at tap 0 from the new bank
 a load in progress
 gain change and a load in progress           the load restarts at tap 0 for the new gain state
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -319,7 +319,7 @@
 Adaptation control
 ------------------
 
-The interface note fixes five rules that shape the adaptation units beyond
+The interface note fixes six rules that shape the adaptation units beyond
 their description above. Its section Adaptation gives the port-level
 behaviour.
 
@@ -335,6 +335,10 @@
   no swap, the block discarded). A write to ``COMMIT`` flips the bit of
   ``SELECT`` through the same path as an update swap and clears the
   ``PENDING`` bit. The FIR therefore only sees a set through a complete load.
+* An update whose block holds more than 32 saturated samples is skipped in
+  the same way and sets ``STATUS.GUARD``. ``capture`` compares the stored
+  count of the bank in flight with 32 and passes the result to the update
+  engine, which skips at the point where it checks ``PENDING``.
 * Every select flip, by update swap or by ``COMMIT``, discards finished and
   partial blocks and abandons a correlation whose update has not made its
   first read. A block is only ever used against the set it was measured with.
