Echo canceller interface
========================

The ``echo_canceller`` block connects to two converter pairs, the AGC, and the
telemetry link of the line amplifier. All sample ports are on ``clk_smp`` and
all configuration ports on ``clk_mgmt``. This note gives what can be seen at the
ports and in the registers, and is the reference for verification.

Ports
-----

Each sample bus carries two two's-complement samples per ``clk_smp`` cycle, the
earlier in bits [9:0] and the later in bits [19:10].

============================ ===== ===== ======== =====================================
Port                         Dir   Width Clock    Use
============================ ===== ===== ======== =====================================
``clk_smp``                  in    1              sample clock, 150 MHz
``clk_mgmt``                 in    1              configuration clock, 25 MHz
``rst_smp_n``                in    1     async    reset of the ``clk_smp`` domain
``rst_mgmt_n``               in    1     async    reset of the ``clk_mgmt`` domain
``dn_adc_data``              in    20    clk_smp  downstream ADC samples
``dn_dac_data``              out   20    clk_smp  downstream DAC samples
``up_adc_data``              in    20    clk_smp  upstream ADC samples
``up_dac_data``              out   20    clk_smp  upstream DAC samples
``agc_gain``                 in    4     clk_smp  gain state, shared by both directions
``cfg_rx_data``              in    8     clk_mgmt request byte
``cfg_rx_valid``             in    1     clk_mgmt request byte valid
``cfg_rx_ready``             out   1     clk_mgmt request byte accepted
``cfg_tx_data``              out   8     clk_mgmt reply byte
``cfg_tx_valid``             out   1     clk_mgmt reply byte valid
``cfg_tx_ready``             in    1     clk_mgmt reply byte accepted
``scan_en``                  in    1     static   scan shift enable
``test_mode``                in    1     static   scan test mode
``scan_in``                  in    8     clk_*    scan chain inputs
``scan_out``                 out   8     clk_*    scan chain outputs
============================ ===== ===== ======== =====================================

``scan_en`` and ``test_mode`` are held low in functional operation. Before
scan insertion ``scan_out`` is tied low. Chains 0 to 6 hold ``clk_smp`` flops
and chain 7 holds ``clk_mgmt`` flops.

Sample processing
-----------------

Samples are numbered on each port in time order from one common cycle count,
so that sample ``n`` of any port is on that port in cycle ``floor(n/2)``, in
bits [9:0] for even ``n`` and [19:10] for odd ``n``. For the ``dn`` direction, ``adc`` is ``dn_adc_data``, ``dac`` is
``dn_dac_data`` and the reference ``ref`` is ``up_dac_data``. The ``up``
direction is the mirror image.

With the alignment delay ``D`` (register ``ALIGN``) and the active
coefficient set ``c[0..TAPS-1]``, each a signed 10-bit value in Q1.9:

* ``S[n] = sum over k of c[k] * ref[n - 8 - D - k]`` (exact, 9 fraction bits)
* ``dac[n] = sat10(adc[n] - floor(S[n] / 512))``

``sat10`` clamps to -512 and 511. The floor is an arithmetic shift right by 9,
so a negative estimate is rounded towards minus infinity. A sample counts as
saturated when the unclamped difference lies outside -512 to 511.

``dac[n]`` appears on the DAC port three cycles after ``adc[n]`` is on the ADC
port. ``ref[n - 8 - D]`` with ``D = 0`` appears on the other DAC port seven
cycles before ``dac[n]``. Both figures are counted from the cycle in which a
sample is on one port to the cycle in which its effect is on the other. Samples
before the first after a ``clk_smp`` reset count as zero, and every DAC sample
is zero until the first ADC sample has passed the pipeline. The first DAC pair
that carries a sample is on the port five cycles after the cycle in which
``rst_smp_n`` rises, or three with ``test_mode`` high.

The coefficient ``c[k]`` is bits [23:14] of the 24-bit state of tap ``k`` of
the current gain state, read from that gain's active coefficient bank. A new
set takes effect for both phases on one cycle boundary.

Adaptation
----------

Adaptation starts only while ``CTRL.ADAPT`` is 1. It repeats four steps.

1. **Capture.** A block is 512 consecutive residual samples ``r[0..511]``
   (the ``dac`` values) with the reference samples ``x[i] = ref[i - 8 - D]``
   that were subtracted from them, written into one capture bank, one word per
   cycle. A block is kept only if one gain state and one coefficient set were in
   use for all its samples. Capture is abandoned and restarted when the
   registered ``agc_gain`` changes, when a coefficient load starts and when any
   gain state's bank select flips. A new block
   starts only after the active set matches the current gain and has reached
   the subtract stage. These events drop only the partial block. A finished
   block, and a correlation in progress, are kept, and the update goes to the
   gain state under which the block was captured.
2. **Correlation.** For each lag ``k`` from 0 to ``TAPS - 1``,
   ``C[k] = sum over i from k to 511 of r[i] * x[i - k]``, exact.
3. **Update.** For the block's gain state ``g`` and each tap ``k``,
   ``new = sat24(old + floor(C[k] / 2^SHIFT))``, where ``old`` is the state in
   bank ``SELECT[g]`` and ``new`` is written to the other bank (the shadow).
   ``sat24`` clamps to -8,388,608 and 8,388,607.
4. **Swap.** ``SELECT[g]`` flips, no earlier than 4,096 cycles after the
   previous update's swap. A ``clk_smp`` reset ends that spacing. If ``g`` is
   the current gain state, the new set is loaded. Every captured block,
   finished or partial, is discarded.

With ``ADAPT`` set, ``SINGLE`` clear and a steady gain state, updates swap
every 4,096 cycles.

A flip of any select bit, by an update swap or by ``COMMIT``, discards every
captured block and abandons a correlation whose update has not yet made its
first read. Clearing ``ADAPT`` stops capture and abandons a correlation, while
an update past its first read runs on to its swap, so ``SELECT`` and
``SWAP_COUNT`` can still change once after the write.

An update of gain state ``g`` is skipped (no write, no swap, the block is
discarded) while ``PENDING[g]`` is 1. With ``CTRL.SINGLE`` set, ``ADAPT``
and ``SINGLE`` clear themselves at the next swap or skip, and the capture bank
of the block used keeps its contents.

Gain states and coefficient loads
---------------------------------

The current gain state is ``agc_gain`` registered on ``clk_smp``. Each of the 16
gain states has its own active bank, given by its bit of ``SELECT``. One loader
reads the ``TAPS`` words of the current gain state from bank
``SELECT[current]`` into a staging set. A load starts when the current gain
state changes, and when the current gain state's select bit flips. A change of
either during a load restarts it at tap 0. The staging set replaces the active
set, for every tap of both phases in one cycle, only after a load runs to its
end. Until then the previous set stays in use.

A load that runs to its end puts the new set on the DAC port ``TAPS`` + 9
cycles after the first cycle in which ``agc_gain`` carries the gain state that
started it, and ``TAPS`` + 8 cycles after the first cycle in which ``SELECT``
holds a flipped bit of the current gain state. Both are counted as for the
samples above. After 2 x ``TAPS`` reads without a break the loader leaves one
cycle free for the update and packet access. A load that starts after the
loader has read for more than ``TAPS`` cycles without a break can therefore
take one cycle more. That needs at least two earlier changes or flips, each at
most ``TAPS`` cycles after the one before. The end of the post-reset clear
counts as a change when it starts a load.

Configuration packets
---------------------

Requests and replies are byte streams with valid/ready handshakes. A byte is
transferred on a rising edge of ``clk_mgmt`` at which valid and ready are both
high. Every request is 9 bytes and is answered by one reply of 7 bytes. The
block takes the next request only after the last byte of the reply has been
transferred. Once ``cfg_tx_valid`` is high, it and ``cfg_tx_data`` hold until
the byte is transferred, unless ``rst_mgmt_n`` falls.

======== ============================================================
Byte     Request
======== ============================================================
0        command: 0x01 read, 0x02 write
1, 2     address [15:8], [7:0]
3 to 8   data [47:40] down to [7:0]; ignored by a read
======== ============================================================

======== ============================================================
Byte     Reply
======== ============================================================
0        status
1 to 6   data [47:40] down to [7:0]; read data, zero after a write
======== ============================================================

====== ============ ====================================================
Code   Status       Meaning
====== ============ ====================================================
0x00   OK           executed
0x01   BAD_COMMAND  command byte not 0x01 or 0x02, whatever the address;
                    not executed
0x02   BAD_ADDRESS  no register or memory word at the address; not executed
0x03   RESET        the ``clk_smp`` domain was reset during the request; see below
0x04   BUSY         refused for a conflicting activity; not executed, changes
                    nothing, and may be repeated later
0x05   DENIED       write to a read-only register, a capture bank or an active
                    coefficient word; not executed
====== ============ ====================================================

Registers are 32 bits wide and occupy data bits [31:0], with [47:32] zero.
Unused bits read as zero and ignore writes.

Resets and the configuration port
---------------------------------

While ``rst_mgmt_n`` is low, ``cfg_rx_ready`` and ``cfg_tx_valid`` are low. A
``clk_mgmt`` reset alone discards a partly received request and a partly sent
reply. A request that reached the ``clk_smp`` domain before the reset may have
been executed or dropped; the host must read back what it wrote. No request
runs twice.

A ``clk_smp`` reset alone clears the sample pipelines, the capture, correlator
and update state, every register below and every select bit, and then writes
zero to every word of all four coefficient banks (256 cycles). The DAC ports
carry zero until the pipeline refills, after which the block passes the ADC
samples through unchanged. ``cfg_rx_ready`` is low from the third ``clk_mgmt``
rising edge after the reset is asserted, at the latest, until one ``clk_smp``
cycle and three ``clk_mgmt`` rising edges after the clear has ended, at the
latest. A
request during which the reset is seen is answered RESET unless its
acknowledge reached ``clk_mgmt`` first. A bad command needs no acknowledge,
because it is decided in the ``clk_mgmt`` cycle after its last byte. It is
answered RESET if the reset is seen by the end of that cycle, and BAD_COMMAND
otherwise. A request answered RESET is never
executed after the reset. It may have run just before it, but every location
that a request can write is cleared by the reset, so nothing it wrote survives.
A request answered OK was executed before the reset, and its read data are
those from before the reset. Reply data are zero for every status but OK.

Register map
------------

Common registers start at 0x0000. The ``dn`` registers start at 0x0100 and the
``up`` registers at 0x0200, at the same offsets.

=========== ============ ====== ======= =====================================================
Address     Register     Access Reset   Fields
=========== ============ ====== ======= =====================================================
0x0000      ID           RO     const   [31:24] 0xEC, [23:16] ``TAPS``, [15:0] 0x0001
0x0001      TIMER        RO     0       [31:0] ``clk_smp`` cycles since reset, wrapping
0x0002      GAIN         RO     0       [3:0] current gain state
base+0x00   CTRL         RW     0       [0] ADAPT, [1] SINGLE
base+0x01   ALIGN        RW     0       [4:0] alignment delay ``D`` in samples
base+0x02   SHIFT        RW     0       [4:0] update scaling ``SHIFT``
base+0x03   SELECT       RO     0       [15:0] active bank of each gain state
base+0x04   COMMIT       WO     \-      [3:0] gain state whose banks are swapped; reads 0
base+0x05   STATUS       RW1C   0       [0] UPDATED: set at each update swap;
                                        [1] GUARD: reserved, reads 0
base+0x06   SWAP_COUNT   RO     0       [15:0] update swaps, wrapping
base+0x07   SWAP_TIME    RO     0       [31:0] TIMER at the last update swap
base+0x08   SAT_COUNT0   RO     0       [9:0] saturated samples in capture bank 0's last block
base+0x09   SAT_COUNT1   RO     0       [9:0] the same for capture bank 1
base+0x0A   PENDING      RO     0       [15:0] gain states written by packet since their commit
base+0x0B   LAST_BLOCK   RO     0       [0] capture bank, [7:4] gain state of the block
                                        used by the last update or skip
=========== ============ ====== ======= =====================================================

``TIMER`` is released through the two-stage reset synchronizer. It holds zero
until the third ``clk_smp`` rising edge after ``rst_smp_n`` rises, and counts
from that edge on. With ``test_mode`` high it counts from the first edge.

``SAT_COUNT0`` and ``SAT_COUNT1`` are written when a block in their capture bank
ends. An abandoned partial block leaves them unchanged.

Writing ``ALIGN`` changes the aligned reference at once, so the estimate is
wrong for up to ``TAPS`` samples after the write. Writing ``COMMIT`` with gain
state ``g`` flips ``SELECT[g]`` through the same path as an update swap, clears
``PENDING[g]``, and discards every captured block. It is answered BUSY from the
cycle in which an update of gain state ``g`` requests its first read, which is
also the cycle of a skip, until its swap.

Memory windows
--------------

Memory words use data bits [47:0]. A window covers 256 words.

=========== ========================== ========== ======================
Address     Memory                     Access     Word
=========== ========================== ========== ======================
0x1000      ``dn`` capture bank 0      read       capture word
0x1100      ``dn`` capture bank 1      read       capture word
0x1200      ``dn`` coefficient bank 0  read/write coefficient word
0x1300      ``dn`` coefficient bank 1  read/write coefficient word
0x2000      ``up`` capture bank 0      read       capture word
0x2100      ``up`` capture bank 1      read       capture word
0x2200      ``up`` coefficient bank 0  read/write coefficient word
0x2300      ``up`` coefficient bank 1  read/write coefficient word
=========== ========================== ========== ======================

A capture word at offset ``j`` holds samples ``2j`` and ``2j + 1`` of a block:
[9:0] ``r[2j]``, [19:10] ``r[2j+1]``, [29:20] ``x[2j]``, [39:30] ``x[2j+1]``, and
[47:40] read as zero.

A coefficient word at offset ``16g + k`` holds the state of tap ``k`` of gain
state ``g`` in bits [23:0]. Bits [47:24] read as zero and are ignored by a
write. Words of taps ``TAPS`` to 15 are stored but unused.

A write to the word of gain state ``g`` in bank ``SELECT[g]`` (the active bank)
is answered DENIED. A write to the shadow bank is answered BUSY from the cycle
in which an update of gain state ``g`` requests its first read, which is also
the cycle of a skip, until its swap. A write answered BUSY or DENIED is not
executed and leaves ``PENDING`` as it was. An executed write to the shadow bank
sets ``PENDING[g]``, and ``COMMIT`` puts the written set in use.

Requests that meet
------------------

Each memory is single-ported. Where requests meet on one memory in one cycle,
the fixed priority decides, and a packet access waits for a free cycle. Every
wait has a bound, given in the table in ``clk_smp`` cycles.

============================================ ==================================================
Requests                                     Outcome
============================================ ==================================================
post-reset clear and anything                the clear runs alone; the configuration port is
                                             not ready, and loads and updates start after it
coefficient load and update read or write    the load goes first; after 2 x ``TAPS`` reads
                                             without a break it leaves one cycle free, so the
                                             update waits at most 2 x ``TAPS`` cycles an access
                                             and reaches its swap request at most
                                             ``TAPS`` x (4 x ``TAPS`` + 5) + 1 cycles after its
                                             correlation ends (175 at 6 taps), the swap spacing
                                             aside
coefficient load and packet read or write    the load goes first, and its free cycle goes to a
                                             waiting update first; the packet waits at most
                                             (``TAPS`` + 1) x (2 x ``TAPS`` + 1) - 1 cycles
                                             (90 at 6 taps)
update and packet access, same bank          the update goes first; the packet waits one cycle
update and packet read, same word            order free: the packet reads the word before or
                                             after the update's write
update of gain ``g`` and packet write to     BUSY; the word is not written
``g``'s shadow word
packet write to ``g``'s shadow and a later   the update of ``g`` is skipped until ``COMMIT``
update of ``g``
``COMMIT`` of ``g`` and update of ``g``      BUSY; nothing changes
update swap and a write of one to            ``UPDATED`` stays set
``STATUS.UPDATED``, same cycle
``COMMIT`` or swap of the current gain and   the load restarts at tap 0 from the new bank
a load in progress
gain change and a load in progress           the load restarts at tap 0 for the new gain state
capture write and correlator read            never the same bank
capture write and packet read, same bank     the write goes first; the packet read waits at
                                             most 256 cycles, and returns the word before or
                                             after it is written
correlator read and packet read, same bank   the correlator goes first; the packet waits at
                                             most 513 cycles, the first pass and the first
                                             read of the second
write to ``ALIGN``, ``SHIFT`` or ``CTRL``    takes effect on the next cycle; an update uses the
during an update                             ``SHIFT`` that it sampled at its first read
============================================ ==================================================

A reply takes longest when both synchronizers of the bridge miss their first
edge. The time below runs from the ``clk_mgmt`` edge that takes the last byte
of a request to the first ``clk_mgmt`` edge at which ``cfg_tx_valid`` is high
with the status byte. Every request but a bad command takes at most 6
``clk_mgmt`` cycles plus the ``clk_smp`` cycles in the table, which include
the waits above.

=========================================== ============================ ====== ===========
Request                                     ``clk_smp`` cycles           6 taps Longest, us
=========================================== ============================ ====== ===========
bad command                                 none (2 ``clk_mgmt`` cycles) 0      0.080
bad address                                 5                            5      0.273
register read or write, ``COMMIT`` included 5                            5      0.273
write to a capture bank                     5                            5      0.273
coefficient write answered BUSY or DENIED   7                            7      0.287
coefficient read                            9 + (``TAPS`` + 1) x         99     0.900
                                            (2 x ``TAPS`` + 1) - 1
executed coefficient write                  7 + (``TAPS`` + 1) x         97     0.887
                                            (2 x ``TAPS`` + 1) - 1
capture read                                8 + 513                      521    3.713
=========================================== ============================ ====== ===========

After a ``clk_mgmt`` reset alone, the first request can also wait for an
access that the reset left running in the ``clk_smp`` domain, which takes at
most the ``clk_smp`` cycles of its own row.
