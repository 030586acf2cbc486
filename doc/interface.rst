=======================
Kirkbean-CORR interface
=======================

Kirkbean-CORR meets the chip at five interfaces: the sample port from the
decimator on the west edge, the AXI4-Stream and the epoch interrupt to the DMA
on the east edge, the register ring on the north edge, and the scan pins on the
south edge. Everything except the ring and one scan chain is on ``clk``. The
top-level module is ``kirkbean_corr``, built with ``FINE_TAPS`` = 40. The
figures below are for that value where a number depends on it, with the
general form given alongside (F fine taps, NT = F + 4 taps, TW = NT/2 totals
words per channel, P = F/2). The design itself is described in the
specification.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 8 52

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 977.5 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low, asynchronous assertion, synchronised release
   * - ``smp_valid``
     - in
     - 1
     - clk
     - west
     - one sample this cycle
   * - ``smp_i``
     - in
     - 4
     - clk
     - west
     - sample I, two's complement
   * - ``smp_q``
     - in
     - 4
     - clk
     - west
     - sample Q, two's complement
   * - ``axis_tdata``
     - out
     - 128
     - clk
     - east
     - stream data
   * - ``axis_tvalid``
     - out
     - 1
     - clk
     - east
     - stream beat valid
   * - ``axis_tlast``
     - out
     - 1
     - clk
     - east
     - last beat of a packet
   * - ``axis_tready``
     - in
     - 1
     - clk
     - east
     - DMA accepts the beat
   * - ``epoch_irq``
     - out
     - 1
     - clk
     - east
     - level, set when a packet starts, cleared through the ring
   * - ``ring_clk``
     - in
     - 1
     -
     - north
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - north
     - ring reset, active low, asynchronous assertion, synchronised release
   * - ``ring_node_id``
     - in
     - 4
     - static
     - north
     - node number, a strap
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - north
     - word valid
   * - ``ring_in_first``
     - in
     - 1
     - ring_clk
     - north
     - word is a frame header
   * - ``ring_in_data``
     - in
     - 32
     - ring_clk
     - north
     - word
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - north
     - forwarded word valid
   * - ``ring_out_first``
     - out
     - 1
     - ring_clk
     - north
     - forwarded word is a header
   * - ``ring_out_data``
     - out
     - 32
     - ring_clk
     - north
     - forwarded word
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable and clock gate test enable
   * - ``scan_mode``
     - in
     - 1
     -
     - south
     - test mode: bypasses the reset synchronisers, forces macro chip enables
       low
   * - ``scan_in``
     - in
     - 17
     -
     - south
     - chain inputs (0 to 15 on ``clk``, 16 on ``ring_clk``), unused in the RTL
   * - ``scan_out``
     - out
     - 17
     -
     - south
     - chain outputs, low unless ``scan_mode``, tied low in the RTL

Every output except ``scan_out`` comes straight from a flip-flop. In reset
``axis_tvalid``, ``axis_tlast``, ``epoch_irq`` and ``ring_out_valid`` are 0.
``axis_tdata``, ``ring_out_data`` and ``ring_out_first`` are meaningful only
with their valid high, and their reset value must not be relied on. No port
accepts a transfer while the logic behind it is in reset. The first edge at
which a port takes a transfer after a reset, and what a reset of one domain
alone does, are given in the specification (section Clocks and resets).


Sample port
===========

A sample is taken at every rising edge of ``clk`` with ``smp_valid`` high. At
the normal rate of one sample every tenth cycle the block keeps up with 16
channels. At a higher rate the sequencer can fall behind, and whole blocks
are then discarded as overruns, which are counted. After a core reset the first sample
accepted is sample 0 of block 0. In the test case files a sample is two hex
digits {Q[3:0], I[3:0]}.


Stream
======

The stream is AXI4-Stream with ``axis_tdata``, ``axis_tvalid``, ``axis_tlast``
and ``axis_tready`` only. A beat moves in a cycle with ``axis_tvalid`` and
``axis_tready`` both high. While ``axis_tvalid`` is high and ``axis_tready``
low, ``axis_tdata`` and ``axis_tlast`` hold. One packet is sent for every
swapped epoch, and packets never overlap.

.. list-table:: Packet, beat by beat
   :header-rows: 1
   :widths: 30 70

   * - Beat
     - Content
   * - 0
     - header
   * - 1 + 24r + w, w = 0 to 21
     - totals word w of the r-th reported channel (r = 0, 1 ... in ascending
       channel order), as stored
   * - 1 + 24r + 22
     - snapshot word of that channel, as stored
   * - 1 + 24r + 23
     - shape beat of that channel

In general a channel takes TW + 2 beats: TW totals words, the snapshot (word TW)
and the shape beat. A packet with all 16 channels has 385 beats.
``axis_tlast`` is set on the last beat, which is the header itself when no
channel is reported.

The block sends at most two beats in every five cycles, because the readout
issues a beat only against a credit of two, which returns when the beat leaves.
With ``axis_tready`` held high a packet with n reported channels takes
1 + n x (floor(5(TW + 2)/2) + 1) cycles from the header's transfer to the last
beat's, both counted. That is 977 cycles for 385 beats at F = 40 and 1,329
cycles for 529 beats at F = 58.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31:0
     - sync code 0xE5A1_B0C5
   * - 47:32
     - number of the epoch reported
   * - 63:48
     - beats in the packet, 1 + (TW + 2) x (reported channels), 1 + 24 x
       (reported channels) for F = 40
   * - 79:64
     - reported mask (channels active in every block of the epoch)
   * - 95:80
     - configuration number of the epoch
   * - 103:96
     - overruns since the previous header, saturating at 255
   * - 111:104
     - dropped epochs since the previous header, saturating at 255
   * - 119:112
     - ``FINE_TAPS`` (40)
   * - 127:120
     - 0

.. list-table:: Totals word w (w < TW)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31:0
     - Q total of tap 2w
   * - 63:32
     - I total of tap 2w
   * - 95:64
     - Q total of tap 2w+1
   * - 127:96
     - I total of tap 2w+1

Taps are numbered fine taps 0 to F-1, then E5a early (F), E5a late (F+1), E5b
early (F+2) and E5b late (F+3). Totals are 32-bit two's complement. The first
burst of the epoch writes its sign-extended 20-bit sums, and every later burst
adds with saturation at -2^31 and 2^31-1.

.. list-table:: Snapshot word (word TW)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31:0
     - carrier phase pc
   * - 63:32
     - subcarrier phase ps
   * - 95:64
     - code phase pcode
   * - 109:96
     - chip count
   * - 116:110
     - secondary code index
   * - 117
     - borrow pending
   * - 127:118
     - 0

The snapshot is the state that the channel's last burst of the epoch stored,
that is the NCO and code state for the first sample after the epoch.

.. list-table:: Shape beat
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31:0
     - M, signed
   * - 63:32
     - T, unsigned
   * - 67:64
     - channel number
   * - 127:68
     - 0

The shape beat is computed from the channel's fine-tap totals as read out,
with the epoch's ``power_shift`` and weights::

   Is  = sat16(I >>> power_shift),  Qs = sat16(Q >>> power_shift)
   P_j = min((Is*Is + Qs*Qs) >> 15, 65535)           j = 0 .. F-1
   M   = sum over j of weight_j * P_j                 (weight signed 8-bit)
   T   = sum over j of P_j

sat16 saturates to signed 16 bits and >>> is an arithmetic shift. M fits in 32
signed bits and T in 32 unsigned bits for every F.

The overrun and drop counts of a header are latched and cleared in the cycle
in which the readout issues the header beat. That is four cycles before the
beat leaves with ``axis_tready`` high, and possibly much earlier while the
stream is stalled, because the header is issued against the output stage's
credit and can wait there for as long as ``axis_tready`` stays low. An overrun
or drop in the issue cycle counts toward the next header.

``epoch_irq`` rises on the clock edge of the swap that starts a packet, before
the header appears, and stays set until firmware clears it through the ring
(CONTROL bit 1).


Register ring
=============

The ring carries frames of two 32-bit words on ``ring_clk``. Firmware sends
each frame from the ring controller, and every node forwards it, so the frame
returns to the controller with the addressed node's answer in its data word.

.. list-table:: Frame
   :header-rows: 1
   :widths: 25 15 60

   * - Word
     - ``first``
     - Bits
   * - header
     - 1
     - [31:28] node number, [27] write (1) or read (0), [26:12] zero (ignored),
       [11:0] register word address
   * - data
     - 0
     - write data, or any value for a read

Forwarding rules:

* Every word leaves the node two ring cycles after it arrived, with
  ``valid`` and ``first`` as received. A word sampled at edge k is sampled by
  the next node at edge k+2.
* A node forwards only inside a frame. After a ring reset, and after a word
  with ``first`` = 0 that is not the data word of the frame last started, the
  node drives ``ring_out_valid`` low until the next word with ``first`` = 1.
  A frame cut by a reset is therefore dropped whole. Idle cycles between a
  header and its data word do not end the frame.
* A header whose node number equals ``ring_node_id`` addresses this node. For a
  read the data word is replaced by the register value (0 for an unknown or
  write-only address). For a write the register is written and the data word
  is replaced by a status.
* ``ring_out_data`` and ``ring_out_first`` are meaningful only with
  ``ring_out_valid`` high.

.. list-table:: Write status
   :header-rows: 1
   :widths: 10 20 70

   * - Value
     - Meaning
     - Returned for
   * - 0
     - done
     - every accepted write
   * - 1
     - busy, refused
     - a write to a shadow register (CONFIG_NUMBER, CHANNEL_ENABLE,
       EPOCH_CONTROL, WEIGHT) while commit_busy is set, to ACCESS or
       ACCESS_DATA while access_busy is set, or to CONTROL with a request bit
       whose action is still pending
   * - 2
     - error, refused
     - unknown address (including a WEIGHT address at or above 0x010 +
       ceil(F/4)), read-only register, CONTROL commit while core_in_reset is
       set

A refused write, busy or error, writes nothing and starts nothing. A CONTROL
write is checked for busy before error, so a commit request while commit_busy
is set returns busy whatever the state of the core. The ring node decides every
refusal and holds ID, STATUS and CONTROL. The other registers are in the
configuration shadow.

Registers
---------

Addresses are 12-bit word addresses. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 11 17 12 12 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - r
     - 0x4B43_0100
     - block identifier
   * - 0x001
     - STATUS
     - r, w1c
     - 0
     - see below
   * - 0x002
     - CONTROL
     - w
     -
     - [0] commit, [1] interrupt clear, [2] start state access
   * - 0x003
     - CONFIG_NUMBER
     - rw, shadow
     - 0
     - [15:0] configuration number, carried in the header
   * - 0x004
     - CHANNEL_ENABLE
     - rw, shadow
     - 0
     - [15:0] bit c enables channel c
   * - 0x005
     - EPOCH_CONTROL
     - rw, shadow
     - 0x0000_0190
     - [15:0] ``blocks_per_epoch`` (400 at reset, 0 means 1), [16] ``run``,
       [21:17] ``power_shift``
   * - 0x006
     - ACCESS
     - rw
     - 0
     - [5:0] state word address, [8] write (1) or read (0)
   * - 0x007
     - EPOCH_STATUS
     - r
     - 0
     - [15:0] current epoch number (running, or next to run), [31:16] epoch in
       which the channels enabled by the last applied commit start
   * - 0x008
     - COUNTS
     - r
     - 0
     - [15:0] overruns, [31:16] dropped epochs, both since the core reset,
       saturating
   * - 0x009
     - BURST_TIMING
     - r
     - 0
     - [7:0] last switch (t1 - t0), [15:8] last burst (t1 minus the previous t1
       in the same block), [23:16] largest switch, [31:24] largest burst, both
       since the core reset, in cycles, saturating at 255. Measured only
       between channels of the same block.
   * - 0x010 to 0x019
     - WEIGHT
     - rw, shadow
     - 0
     - register 0x010 + r holds weight 4r+i (signed 8-bit) in bits 8i+7:8i,
       with ceil(F/4) registers in all (10 for F = 40)
   * - 0x020 to 0x027
     - ACCESS_DATA
     - rw
     - 0
     - state word bits 32r+31:32r at 0x020 + r, written by firmware for a
       write and loaded from the core when a read completes

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 22 68

   * - Bit
     - Name
     - Meaning
   * - 0
     - commit_busy
     - a commit is in progress
   * - 1
     - commit_done
     - sticky, w1c: a commit was applied by the core
   * - 2
     - core_reset_seen
     - sticky, w1c: the core has been reset (a ring reset alone does not set
       it)
   * - 3
     - access_busy
     - a state access is in progress
   * - 4
     - access_done
     - sticky, w1c: a state access completed without error
   * - 5
     - access_error
     - sticky, w1c: a state access was refused or cancelled
   * - 6
     - commit_error
     - sticky, w1c: a commit in progress was cancelled by a core reset
   * - 7
     - core_in_reset
     - live: the core is in reset or its reset handshake with the ring has not
       finished. While it is set a commit request returns error (busy when
       commit_busy is also set).
   * - 8
     - epoch_irq
     - ``epoch_irq`` as last reported by the core

A sticky bit is set by its event and cleared by writing 1 to it. Starting a
commit also clears commit_done and commit_error, and starting an access clears
access_done and access_error, so polling sees only the result of the latest
request. When an event and a clear of the same bit fall in one ring cycle, the
bit stays set. After a power-up with both resets, STATUS reads commit_done
(from the default commit) and core_reset_seen set, and firmware clears them.

EPOCH_STATUS, COUNTS, BURST_TIMING and STATUS bit 8 are copies of the core's
status word, which the core sends over its handshake again and again. While
the core runs they lag it by at most ten ring cycles, except just after a ring
reset. A value that changes just after a word was loaded waits for the next
word, which takes two round trips of the handshake, about nine ring cycles and
a few core cycles. EPOCH_STATUS can therefore show the old epoch number for up
to ten ring cycles after ``epoch_irq`` rises.

After a ring reset the copies read 0 until the first status word arrives, at
the sixth ``ring_clk`` edge after ``ring_rst_n`` rises. The core can have
loaded that word before or during the reset and held it since, so it can show
values from before the reset, such as an ``epoch_irq`` that has fallen in the
meantime. The next word is loaded after the reset and arrives at the twelfth
edge, and from then on the ten-cycle bound holds again. A rise of
``ring_rst_n`` close to a ``ring_clk`` edge can be taken one edge later, which
adds one to both counts. After a core reset the copies keep their values, or
take the one word that the core loaded just before its reset, until the core
sends its first word after the reset, which it does only once the ring has
seen the reset.

Commit
------

A commit copies the shadow registers into the core. Writing CONTROL bit 0 sets
commit_busy and raises the request. The core copies the shadow, which cannot
change while commit_busy is set, and computes the start epoch in the next
cycle. It acknowledges once a status word loaded after that has reached the
ring, so EPOCH_STATUS shows the new start epoch by the time the ring sets
commit_done and clears commit_busy. Firmware polls STATUS until commit_busy is
0 and checks commit_done or commit_error. The core applies the copy as the
specification describes (section Epochs and channel enables): a disable at the
next block, a new enable at the first block of the next epoch, epoch settings
at the next epoch start, or at once while no epoch runs and ``run`` is clear.

After a ring reset the ring node commits its default shadow by itself, so
commit_busy is set, and shadow writes return busy, until that commit is
acknowledged, which takes about 100 to 200 ns. A core reset does not cancel
this commit. It is sent again once the core is back.

State access
------------

Firmware reads and writes the state RAM through posted accesses. For a write it
fills ACCESS_DATA, writes ACCESS with the word address and the write bit, and
writes CONTROL bit 2. For a read it writes ACCESS with the write bit clear and
then CONTROL bit 2. It then polls STATUS until access_busy is 0 and checks
access_done or access_error. After a read, ACCESS_DATA holds the word. The core
copies the word address, write flag and data when it takes the request, and
serves the access in a cycle in which the sequencer does not use the state
RAM, which is within seven core cycles. An access started while the core is in
reset is accepted (write status done) and ends at once with access_error.

A write to word 4c+1 or 4c+2 is refused (access_error, nothing written) while
channel c is set in the committed enables or in the current active mask (the
active mask changes only at block starts). Reads and writes of words 4c and
4c+3 are always accepted.

Interrupt clear
---------------

Writing CONTROL bit 1 sends one clear request to the core, which clears
``epoch_irq`` once. If the core sets ``epoch_irq`` for a new packet in the same
cycle, the set wins and the interrupt stays up.

Start-up
--------

The testbench, like firmware, brings the block up as follows:

#. Release both resets and poll STATUS until commit_busy and core_in_reset are
   both 0. STATUS then shows commit_done and core_reset_seen. Write 0x76 to
   STATUS to clear the sticky bits.
#. Write the state words of every channel to be used (four per channel), one
   posted access each.
#. Write CONFIG_NUMBER, CHANNEL_ENABLE, the WEIGHT registers and EPOCH_CONTROL
   with ``run`` set.
#. Commit and poll until commit_busy is 0, then check commit_done.
#. Send samples from sample 0. Because the commit landed before the first
   block was ready, the first epoch starts with sample 0.


State RAM
=========

The state RAM holds four 256-bit words per channel, at addresses 4c to 4c+3.
Each word has one owner that writes it in operation, which settles every
meeting of firmware and sequencer on one word.

.. list-table:: Word 4c, written by firmware, read by the sequencer at each load
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31:0
     - carrier rate rc
   * - 63:32
     - subcarrier rate rs
   * - 95:64
     - code rate rcode (chip per sample x 2^32, unsigned)
   * - 127:96
     - code step, signed, units of 2^-32 chip
   * - 159:128
     - subcarrier step, signed
   * - 160
     - code step request (toggle)
   * - 161
     - subcarrier step request (toggle)
   * - 166:162
     - sideband spacing in samples, limited to P-1 (19 for F = 40)
   * - 180:167
     - E5a-Q register 2 start value
   * - 194:181
     - E5b-Q register 2 start value
   * - 255:195
     - zero, ignored

.. list-table:: Word 4c+1, written by the sequencer at each store and by firmware only while channel c is disabled
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31:0
     - carrier phase pc
   * - 63:32
     - subcarrier phase ps
   * - 95:64
     - code phase pcode
   * - 109:96
     - chip count (0 to 10229)
   * - 116:110
     - secondary code index (0 to 99, larger values are not a defined use)
   * - 130:117
     - E5a-Q register 1 (a1)
   * - 144:131
     - E5a-Q register 2 (a2)
   * - 158:145
     - E5b-Q register 1 (b1)
   * - 172:159
     - E5b-Q register 2 (b2)
   * - 173
     - code step acknowledge
   * - 174
     - subcarrier step acknowledge
   * - 175
     - borrow pending
   * - 255:176
     - history H[0] to H[15], H[e] in bits 176+5e+4:176+5e

.. list-table:: Word 4c+2, owned like word 4c+1
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 5(e-16)+4 : 5(e-16)
     - history H[e], e = 16 to F-1 (bits 119:0 for F = 40)
   * - rest
     - zero

.. list-table:: Word 4c+3, written by firmware only
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 99:0
     - E5a-Q secondary code, bit i is chip i, 1 means -1
   * - 227:128
     - E5b-Q secondary code
   * - rest
     - ignored

Ignored bits are stored and read back as written.

A history entry is the 5-bit replica entry {m[2:0], b, a} of one sample. The
sequencer's store writes all 256 bits of words 4c+1 and 4c+2, unused bits as 0.
To start a channel, firmware writes word 4c+1 with the phases, a chip count,
the LFSR states for that chip (0x3FFF and the start values for chip 0), equal
request and acknowledge bits, and a history (zero is allowed, and only affects
the first F samples).


Totals memory
=============

The totals are inside the block and reach firmware only through the stream,
but the layout explains the stream and the bank traffic. Epoch buffer x (0 or
1) is banks 2x and 2x+1. Channel c of buffer x uses bank 2x + (c >= 8) at
address 32 x (c mod 8) + w, where word w < TW holds totals and word TW the
snapshot, in the layouts given for the stream. For F = 40 words 0 to 21 hold
totals, word 22 the snapshot, and words 23 to 31 of each slot are unused.
After a core reset the sequencer writes buffer 0 first. At a swap the buffers
exchange roles, and a dropped epoch leaves them as they were.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Meeting
     - Outcome
   * - State RAM word, firmware access and sequencer
     - The sequencer goes first, and the access takes the next free cycle.
       Loads use four consecutive cycles, so a load sees a firmware write of
       word 4c or 4c+3 either completely or not at all, and the change takes
       effect at the channel's next load. Writes of words 4c+1 and 4c+2 are
       refused for an enabled or active channel. Reading words 4c+1 and 4c+2
       of an active channel takes two accesses, and a store may fall between
       them, so the two words can come from different bursts. The snapshot in
       the stream is always consistent.
   * - State write of 4c+1 or 4c+2 and a commit enabling channel c
     - Whichever reaches the core first decides: the write is done and the
       channel starts from it, or the write is refused with access_error.
   * - Totals banks at the swap
     - The swap waits until the drain and the totals write pipeline are empty,
       and the next epoch does not start before it, so no bank is in use by
       the writer at the swap. The readout holds the other buffer from its
       swap until the fifth cycle after it issues the packet's last beat, the
       last channel's shape beat or, with no channel reported, the header. An
       epoch that is ready to close while the buffer is held is dropped.
       Beats waiting in the output stage do not hold the buffer.
   * - Totals bank, update and fetch
     - The totals unit and the readout never address the same bank, because
       they work on different epoch buffers. The update side has priority.
   * - Shadow registers during a commit
     - Writes are refused with busy until the commit completes. Reads return
       the shadow. The core copies a stable shadow.
   * - Commit and block or epoch start in the same cycle
     - The order is free, but the start epoch in EPOCH_STATUS is always the
       epoch in whose first block the new enables take effect.
   * - Interrupt set and clear in one cycle
     - The set wins and ``epoch_irq`` stays 1. The clear request is used up.
   * - Sticky STATUS bit, event and w1c clear in one ring cycle
     - The event wins and the bit stays 1.
   * - Overrun or drop event and the header that reports it
     - The header beat's issue cycle divides them, as described under Stream.
       No event is lost or counted twice below saturation.
   * - Sample block reuse
     - The writer never writes a held block. It discards the whole block,
       counts an overrun and tries the same slot at the next block boundary.
       When the sequencer releases the block in the cycle of that check, the
       order is free.
   * - Commit across a core reset
     - The ring cancels a firmware commit (commit_busy 0, commit_error 1,
       commit_done 0) and refuses new commits with error until the core has
       been seen out of reset. The core's committed enables and ``run`` are 0
       whatever was copied before the reset, and the next commit rewrites the
       other settings. The default commit that follows a ring reset is kept
       instead, and issued again once the core is back.
   * - State access across a core reset
     - If the core finished the access before its reset and the acknowledge
       reached the ring before the reset did, the ring reports the real
       result: access_done, or access_error for a refused write, with
       ACCESS_DATA holding the word read. Otherwise the ring ends the access
       with access_error, and the access may or may not have been done. Which
       of the two happens depends on when the reset comes. An access started
       while the core is in reset is accepted and ends at once with
       access_error.
   * - Interrupt clear across a core reset
     - It completes after the core leaves reset and has no effect, because
       ``epoch_irq`` is already 0.
   * - Ring reset during a commit
     - The core applies the cut commit in full or not at all, because it has
       copied the shadow before a ring reset can change it. The default
       commit that the ring sends after the reset overrides it, and only the
       block that starts in between can run with those settings.
   * - Ring reset during a state access or interrupt clear
     - An access still waiting in the ring node is lost. One that the core has
       taken is completed with the address, write flag and data it copied, and
       its result is not reported. An interrupt clear in flight may or may not
       take effect.
   * - Ring reset during a packet
     - The packet completes with the settings it started with.
   * - Core reset during a packet
     - The packet is cut without ``axis_tlast``. The DMA's stream reset should
       follow ``rst_n``, and the next header is whole.
