===========================
Kirkbean-CORR specification
===========================

Kirkbean-CORR correlates the Galileo E5 AltBOC pilot signals (E5a-Q and E5b-Q)
for up to 16 channels of the survey receiver. For each channel it produces 40
fine correlator taps at 0.1-chip spacing and four code-only sideband
correlators, adds them up over an epoch, and hands the totals, a phase snapshot
and a weighted shape metric to firmware, which closes the tracking and
multipath loops. The block is one flat hard macro in ASAP7 with six SRAM
macros, clocked at 1.023 GHz, ten times the sample rate. The chip carries two
instances, one per antenna.

Samples arrive from the decimator, one complex sample every tenth cycle, and
are written into a circular buffer of four 256-sample blocks. For every block
the sequencer runs each enabled channel through one shared datapath, two
samples per cycle. A burst restores the channel's NCOs, code generators and
replica delay line from the state RAM and wipes off the carrier. The rotator
forms four products of each sample, from which every tap builds the one of
the eight rotations that matches its replica. The burst sums are added into
32-bit totals held in four RAM banks, two per epoch buffer. When an epoch ends
the buffers swap and the finished one is streamed out on a 128-bit
AXI4-Stream. Firmware configures the block over a register ring in its own
100 MHz clock domain. The top-level module is ``kirkbean_corr``. Ports,
registers and memory layouts are given in the interface description.

Code phase and subcarrier phase have NCOs of their own, so firmware can steer
them apart and track the code unambiguously while it tracks the subcarrier
precisely, as in the dual estimation technique (Analysis of Galileo E1 OS
unbiased BOC/CBOC tracking techniques for mass market applications, section VI,
Dual Estimation Technique). The sideband correlators move only the code and
keep the prompt subcarrier, which gives firmware the code-only correlation that
this technique needs. The fine taps give the full correlation shape for the
multipath loop.


Sizing parameter
================

The parameter ``FINE_TAPS`` (F below) sets the number of fine taps. It is even
and lies between 40 and 58, and every other size follows from it. The design
is built with 40. It was planned at 56, but the trial synthesis gave 88,027
cells at 56 taps against 72,731 at 40 (run record Trial synthesis and
FINE_TAPS), so we took the lowest value the range allows.

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - Symbol
     - Value
     - Meaning
   * - NT
     - F + 4
     - taps in total: fine taps 0 to F-1, then E5a early, E5a late, E5b early
       and E5b late (taps F to F+3)
   * - P
     - F / 2
     - sideband centre in the replica delay line, sideband spacing at most
       P - 1
   * - TW
     - NT / 2
     - totals words per channel, two taps a word, followed by the snapshot at
       word TW

.. list-table:: Sizes as built and at the top of the range
   :header-rows: 1

   * - F
     - NT
     - P
     - TW
     - words used of 32
     - beats per channel
     - largest packet (16 channels)
     - WEIGHT registers
   * - 40 (built)
     - 44
     - 20
     - 22
     - 23
     - 24
     - 385
     - 10 (0x010 to 0x019)
   * - 58
     - 62
     - 29
     - 31
     - 32
     - 33
     - 529
     - 15 (0x010 to 0x01E)

Each channel owns 32 words of a totals bank, which must hold TW totals words
and the snapshot word. TW + 1 <= 32 allows at most 62 taps, so F is at most 58.
F is even because a totals word holds two taps and the sideband centre is F/2.
The requirements accept 40 to 60 fine taps, but 59 and 60 would need a 33rd word
per channel and a larger bank, so the range is narrowed to 58 (design review
R12). Cycle counts do not depend on F.


Data path
=========

Samples and circular buffer
---------------------------

The sample port is registered where it enters. The sample writer packs eight
samples into a 64-bit word, sample k of the word in byte k with I in the low
nibble and Q in the high nibble, and writes the word to the sample RAM after
its eighth sample. A block is 32 words (256 samples) at sample RAM address
{block[1:0], word[4:0]}. The writer fills blocks 0, 1, 2, 3, 0 and so on, and
marks a block ready after its 32nd word. At one sample every ten cycles a word
is written every 80 cycles and a block is ready every 2,560 cycles.

A block is held from the time it is ready until the drain has captured the
last burst that uses it, a few cycles after its last sample read. When the
writer would start a block that is still held, it discards the whole block
(nothing written, no ready), counts one overrun and tries the same block slot
again at the next block boundary. In normal operation this never happens,
because the sequencer needs at most about 2,270 of the 2,560 cycles of a
block. After a core reset the
writer starts at block 0, word 0, sample 0 with the first valid sample.

Sequencer
---------

For each ready block the sequencer runs the channels of the active mask in
ascending order. A burst covers the 256 samples of the block as 128 pairs
(2i, 2i+1), one pair per cycle. The sequencer owns the single port of the state
RAM and uses it six cycles per burst, two to store the finished channel and
four to load the next one. In every other cycle it serves a posted state access
from firmware, if one is waiting. After serving an access it takes no new one
until the request has been withdrawn, and a refused write ends at once with
an error. With ``run`` clear, ready blocks are released without bursts.

Replica generator
-----------------

The generator holds one channel at a time: the carrier, subcarrier and code
NCOs (32-bit phase and rate each, stepped twice per cycle), the E5a-Q and E5b-Q
primary code generators (two 14-stage LFSRs each, truncated at 10,230 chips),
the 100-chip secondary codes with their index, the borrow flag of the code NCO,
and the replica delay line with the stored history. For each pair it produces
two carrier indices and two replica entries. The arithmetic is given in
`Replica arithmetic`_.

Wipe-off, rotation and broadcast
--------------------------------

Wipe-off takes two stages. The first registers the four products of each
sample with its carrier phasor (I*C, Q*S, Q*C and I*S), and the second adds
them, rounds and saturates the result to 6-bit I and Q. Each of the eight
rotations of a wiped sample has I and Q taken from only four products, 7I,
5(I+Q), 7Q and 5(Q-I), with a sign (see `Rotations`_). The rotator forms these
four 10-bit products for each lane, 80 bits for the pair.

The fine replica index is always even (see `Replica index`_), so a fine tap
only ever uses the rotations on (7,0) and (0,7) and their negatives, which
need 7I and 7Q alone. The broadcast stage therefore holds three copies, each
behind a clock gate of its own, and every tap sees its products one register
away.

.. list-table:: Broadcast copies
   :header-rows: 1

   * - Bits
     - Products of each lane
     - Feeds
   * - 39:0
     - 7I, 7Q
     - fine taps 0 to F/2-1 (20 taps at F = 40)
   * - 79:40
     - 7I, 7Q
     - fine taps F/2 to F-1
   * - 159:80
     - 7I, 5(I+Q), 7Q, 5(Q-I)
     - the four sideband correlators

.. list-table:: Pipeline for a pair generated in cycle g
   :header-rows: 1

   * - Cycle
     - Registers loaded at the end of the cycle
   * - g
     - generator state, the pair's samples and carrier indices (replica
       entries and carrier indices are taken from the state before the step)
   * - g+1
     - wipe-off products
   * - g+2
     - wiped samples
   * - g+3
     - rotation products
   * - g+4
     - broadcast copies and the tap select line
   * - g+5
     - tap lane sums
   * - g+6
     - tap accumulators

The replica entries pass through three index stages in the generator and
reach the tap array's select line in cycle g+4, together with the broadcast,
so each lane sum combines a pair's products with that pair's delay line. The
select line holds k/2 (bits 2 and 1 of the fine index k) for every delay line
entry. It is loaded from the stored history with the channel and shifted two
entries a pair. The 3-bit sideband indices are loaded beside it a pair at a
time. The burst sums of a channel are valid from t0+1, the cycle after its
last accumulate, until the next channel's first accumulate.

Taps and sidebands
------------------

Every tap forms the rotation of each lane from its broadcast products, adds
the two lanes and registers the result in an 11-bit lane sum register. In
the next cycle it adds the lane sum into its 20-bit
I and Q accumulators, or loads it on the first pair of a burst, so the
accumulate stage is only the 20-bit add with clear. All lane sum registers
share one clock gate and all accumulators another (see `Power`_). A negation is an inversion
in the tap plus a carry into the lane adder. A fine tap receives k/2 for each
lane and only swaps 7I and 7Q and applies the sign. A sideband correlator
receives the full 3-bit index and selects from all four products. Both rules
are given under `Rotations`_.

The F fine taps are one sample (0.1 chip) apart. The four sideband
correlators use the E5a-Q or the E5b-Q phasor alone, with the code moved early
or late by a programmed spacing and the subcarrier of the centre, so their
indices can be odd.

Drain and totals
----------------

In the cycle after a channel's last accumulate (t0+1), the drain buffer
captures all NT burst sums and, for the last burst of an epoch, the state
snapshot. It hands them to the totals unit one word (two taps) every two
cycles under valid and ready, because a bank's single port needs a read and a
write for each word. The totals unit adds the four 20-bit sums of a word into
the stored 32-bit totals with saturation, or writes them sign-extended on the
channel's first burst of the epoch. The 33-bit add has a stage of its own, and
its result is saturated to 32 bits on the way to the bank pin registers.

Each bank's port is shared by the totals unit (update) and the readout
(fetch). They work on different epoch buffers, so they never address the same
bank, and the update side simply has priority. A read requested in cycle r
returns its data in cycle r+3. The totals unit accepts a drain word only every
other cycle and writes the result five cycles after the read, so its reads and
writes fall on alternate cycles. First bursts and the snapshot go through the
same pipeline without the read. For F = 40 a channel's 23 words are written
by about t0+53, well inside the 137-cycle burst.

Shape unit and stream
---------------------

After a swap the readout reads the finished buffer channel by channel and
streams a header beat, then for every reported channel its totals words, its
snapshot word and a shape beat. The count of reported channels is registered
with the mask and number at the epoch end, and the header's beat count is
computed from it at the swap. The bank of a totals beat travels with the beat
as a one-hot select, so a beat is the OR of gated sources (the four banks, the
header and the shape beat) with no decoder in front of the wide select.

The shape unit computes the shape beat from the fine-tap totals as they are
read out, one tap per cycle, in five stages. The squares and the weighted
power are kept as a sum and a carry word and added a stage later, so no stage
holds both a multiplier array and a full-width adder.

.. list-table:: Shape unit stages
   :header-rows: 1

   * - Stage
     - Registered result
   * - 1
     - I and Q of the tap shifted by ``power_shift`` and saturated to 16 bits
   * - 2
     - the squares of I and Q, each as a sum and a carry word, and the tap's
       weight
   * - 3
     - tap power, the four words added, shifted and limited to 16 bits
   * - 4
     - weighted power as a sum and a carry word, and the tap power
   * - 5
     - weighted sum M, with both words of stage 4 added into it, and power
       sum T

The stream leaves through an output register with one skid entry, so every
output comes from a register. Whenever the output register is free it loads
the skid entry if that is full, and otherwise the readout's beat without a
select on the beat's valid bit, to keep that select out of the late data
path. Its clock gate opens only for an arriving beat or a full skid entry, so
``axis_tdata`` still changes only when a beat is loaded.

A bank read cannot be held back once issued, so the readout issues beats
against a credit of two, the room in the output stage, and at most one beat
every two cycles. A beat can leave on the stream four cycles after its issue,
and its credit can be used again in the next cycle. With ``axis_tready`` high
two beats leave every five cycles, and a 385-beat packet takes 977 cycles from
the header's transfer to the last beat's, both counted (the general form is
given in the interface description, section Stream). The readout holds the
finished buffer from the swap until it has issued the packet's last beat,
which is the last channel's shape beat (the exact cycle is given in the
interface description, section Where requests meet). A packet with no
reported channel holds it until its header has been issued. Beats waiting in
the output stage do not hold it. An epoch that ends while the buffer is held
is dropped. At the normal sample rate an epoch lasts at least one block (2,560
cycles), so this happens only when the DMA stalls the stream.


Channel switch
==============

Let t0 be the cycle of channel c's last accumulate and t1 the cycle of the next
channel's first accumulate (channel c'). The switch is t1 - t0 and is 10 cycles.
State RAM cycles are address cycles: data read at cycle x is registered at the
end of x+1 and usable in x+2. The last pair of c is generated at t0-6.

.. list-table::
   :header-rows: 1
   :widths: 10 30 35 25

   * - Cycle
     - State RAM
     - Generator and pipeline
     - Taps and drain
   * - t0-5
     -
     - state of c final (after its last pair)
     - accumulate pair 122 of c
   * - t0-4
     - write word 4c+1
     -
     - pair 123
   * - t0-3
     - write word 4c+2
     -
     - pair 124
   * - t0-2
     - read word 4c'
     -
     - pair 125
   * - t0-1
     - read word 4c'+1
     -
     - pair 126
   * - t0
     - read word 4c'+2
     - word 4c' usable, rates loaded
     - last accumulate of c (pair 127)
   * - t0+1
     - read word 4c'+3
     - word 4c'+1 usable, phases, code registers and history entries 0 to 15
       loaded, steps applied
     - drain captures the NT sums, select line entries 0 to 15 loaded
   * - t0+2
     -
     - word 4c'+2 usable, history entries 16 to F-1 loaded, chip advance of a
       code step
     - select line entries 16 to F-1 loaded
   * - t0+3
     -
     - word 4c'+3 usable, secondary codes loaded
     -
   * - t0+4
     -
     - first pair of c' generated
     -
   * - t0+5
     -
     - wipe-off products
     -
   * - t0+6
     -
     - wiped samples
     -
   * - t0+7
     -
     - rotation products
     -
   * - t0+8
     -
     - broadcast
     -
   * - t0+9
     -
     -
     - lane sums of the first pair
   * - t0+10
     -
     -
     - first accumulate of c' (t1), accumulators load, burst sums of c are
       gone

A burst is 128 accumulate cycles, so consecutive first accumulates are
127 + 10 = 137 cycles apart. The switch is set by the load sequence, the ten
cycles from the last pair of c (t0-6) to the first pair of c' (t0+4). The
stages behind the generator delay the last and the first accumulate alike, so
they lengthen the pipeline but not the switch. The first channel of a block
follows the same schedule counted from the read of its word 4c, 12 cycles
before its first accumulate. Sixteen channels take 12 + 15 x 137 + 127 = 2,194
cycles of the 2,560 in a block. The specification allows 140 cycles per burst
and 12 per switch, so the load sequence could take one more cycle if timing
needs it (switch 11, burst 138). The sequencer measures both figures from the
accumulate enables, only between channels of the same block, and reports them
in BURST_TIMING. The workload run reads switch 10 and burst 137.

A channel's store always comes before the next read of its words, even when
the same channel is the last of one block and the first of the next, so the
state RAM needs no bypass. The six state RAM cycles t0-4 to t0+1 are
contiguous, so a posted firmware access never falls between the four reads of
one load.


Replica arithmetic
==================

This section is bit-exact, and the reference model follows it. A sample is
s = I + jQ with I and Q 4-bit signed (-8 to 7). All NCOs are 32-bit and wrap
modulo 2^32. For every sample n the replica entry and the carrier index are
taken from the state before the step, and then the NCOs step::

   ps    = ps + rs                      (subcarrier, mod 2^32)
   pc    = pc + rc                      (carrier, mod 2^32)
   pcode = pcode + rcode                (code, carry out of bit 31 advances a chip)

If the code add carries out of bit 31 while ``borrow_pending`` is set, the
carry is cancelled and the flag cleared. Otherwise the carry advances one
chip. The nominal code rate is 0.1 chip per sample (``rcode`` = 0x1999_999A)
and the nominal subcarrier rate is 0.15 cycle per sample (``rs`` =
0x2666_6666). Firmware adds the Doppler to both.

Carrier and wipe-off
--------------------

The carrier index is k = pc[31:28] and selects C[k] and S[k] from a 16-entry
table, the phasor 16 exp(j 2 pi k / 16) rounded to integers.

.. list-table::
   :header-rows: 1

   * - k
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - C
     - 16
     - 15
     - 11
     - 6
     - 0
     - -6
     - -11
     - -15
     - -16
     - -15
     - -11
     - -6
     - 0
     - 6
     - 11
     - 15
   * - S
     - 0
     - 6
     - 11
     - 15
     - 16
     - 15
     - 11
     - 6
     - 0
     - -6
     - -11
     - -15
     - -16
     - -15
     - -11
     - -6

Wipe-off multiplies the sample by the conjugate phasor and scales by 1/4::

   u  = I*C + Q*S                        (|u| <= 176)
   v  = Q*C - I*S
   round(x) = sign(x) * floor((|x| + 2) / 4)
   wI = sat6(round(u)),  wQ = sat6(round(v))      (sat6 clips to -32..31)

Rounding is to nearest with ties away from zero. Saturation is reached only
near the diagonal phases with large samples (u = -176 gives -44, clipped to
-32).

Rotations
---------

The eight rotation points p_k are the 8-PSK directions on the integer points
(7,0) and (5,5).

.. list-table::
   :header-rows: 1

   * - k
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - (pI, pQ)
     - (7,0)
     - (5,5)
     - (0,7)
     - (-5,5)
     - (-7,0)
     - (-5,-5)
     - (0,-7)
     - (5,-5)

Rotation k is w times the conjugate of p_k, in 10-bit signed I and Q::

   rI_k = wI*pI_k + wQ*pQ_k
   rQ_k = wQ*pI_k - wI*pQ_k

The points for k = 4 to 7 are the negatives of those for k = 0 to 3, and
k = 2 and 3 are k = 0 and 1 turned by 90 degrees. Every rotation therefore
takes its I and Q from four products of the lane::

   M0 = 7*wI    M1 = 5*(wI + wQ)    M2 = 7*wQ    M3 = 5*(wQ - wI)

with rI_k = M[k mod 4], negated for k >= 4, and rQ_k = M[(k + 2) mod 4],
negated when bits 2 and 1 of k differ. The products are at most 320 in
magnitude and fit 10 bits. The result is the same as the formula above, bit
for bit.

.. list-table:: Rotations from the four products
   :header-rows: 1

   * - k
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - rI_k
     - M0
     - M1
     - M2
     - M3
     - -M0
     - -M1
     - -M2
     - -M3
   * - rQ_k
     - M2
     - M3
     - -M0
     - -M1
     - -M2
     - -M3
     - M0
     - M1

A fine tap only meets even k (see `Replica index`_), and with s = k/2 (bits 2
and 1 of k) the table reduces to a swap and a sign. rI is M2 when s[0] is set
and M0 otherwise, negated when s[1] is set, and rQ is the other of the two,
negated when s[1] and s[0] differ. For example k = 2 (s = 1) gives rI = M2 and
rQ = -M0. The sideband correlators use the full rule with the 3-bit k.

Codes
-----

The code facts follow the Galileo OS SIS ICD (section on the primary codes,
E5 code generation, and section on the secondary codes). Each of E5a-Q and
E5b-Q has two 14-stage LFSRs. In the stored 14-bit value, bit i-1 is stage i
and the output is stage 14 (bit 13). At each step the feedback f is the XOR of
the stages i (1 to 14) whose coefficient c_i is 1, stages 14 down to 2 take
stage i-1, and stage 1 takes f. Polynomials are given in octal with bit i the
coefficient of x^i.

.. list-table::
   :header-rows: 1

   * - Code
     - Register 1
     - Register 2
   * - E5a-Q
     - 40503 (f = s14 ^ s8 ^ s6 ^ s1)
     - 50661
   * - E5b-Q
     - 64021
     - 43143

Register 1 starts at all ones (0x3FFF) and register 2 at the satellite's start
value from word 4c. The primary bits are pa = a1[13] ^ a2[13] and
pb = b1[13] ^ b2[13]. A chip advance does the following:

* with ``chip_count`` = 10229: ``chip_count`` = 0, a1 = b1 = 0x3FFF, a2 and b2
  reload their start values, and ``sec_index`` steps (99 wraps to 0);
* otherwise ``chip_count`` increments and all four LFSRs step once.

The secondary chips are ga = sec_a[sec_index] and gb = sec_b[sec_index] from
word 4c+3, and the code bits are a = pa ^ ga and b = pb ^ gb, where 1 means -1.
Firmware must write a secondary index of 0 to 99. A larger index is outside
the definition. The secondary chip then reads as 0, and the index counts up
to 127 and wraps to 0.
The secondary codes are applied in the replica because a 400-block epoch
(102,400 samples) does not line up with the 102,300-sample primary code, and
E5a-Q and E5b-Q carry different secondary codes.

The start values and secondary codes that the test cases use are arbitrary
test values, not the tables of the Galileo OS SIS ICD.

Replica index
-------------

The subcarrier octant is m = ps[31:29]. A sample's replica entry is the 5-bit
value {m[2:0], b, a}. The E5a-Q pilot is j times the code sign times the lower
subcarrier, and the E5b-Q pilot uses the upper subcarrier, which gives the two
phasor indices::

   ka = (2 + 4a - m) mod 8
   kb = (2 + 4b + m) mod 8
   d  = (kb - ka) mod 8            (always even)
   k  = ka       for d = 0
        ka + 1   for d = 2         (mod 8)
        ka       for d = 4
        ka - 1   for d = 6         (mod 8)

The fine replica index k is the 8-PSK direction of the sum of the two
phasors. When they cancel (d = 4) the sum has no direction, and the E5a-Q
phasor is used instead. This is an approximation. An exact replica of the
pilot sum would be zero for those samples, and the design gives them the E5a-Q
direction rather than a zero weight. The table below lists k for every entry, with the
d = 4 cases marked.

.. list-table:: Fine replica index k
   :header-rows: 1

   * - m
     - a=0, b=0
     - a=0, b=1
     - a=1, b=0
     - a=1, b=1
   * - 0
     - 2
     - 2 (d=4)
     - 6 (d=4)
     - 6
   * - 1
     - 2
     - 0
     - 4
     - 6
   * - 2
     - 0 (d=4)
     - 0
     - 4
     - 4 (d=4)
   * - 3
     - 6
     - 0
     - 4
     - 2
   * - 4
     - 6
     - 6 (d=4)
     - 2 (d=4)
     - 2
   * - 5
     - 6
     - 4
     - 0
     - 2
   * - 6
     - 4 (d=4)
     - 4
     - 0
     - 0 (d=4)
   * - 7
     - 2
     - 4
     - 0
     - 6

The fine index k is always even. With code signs ca and cb (+1 or -1) and
subcarrier phase theta, the pilot sum j(ca exp(-j theta) + cb exp(j theta)) is
imaginary when ca = cb and real when ca = -cb, so it always lies on an axis.
In the index arithmetic an even m gives d = 0 or 4 and k = ka, which is even,
and an odd m gives d = 2 or 6 and k = ka + 1 or ka - 1. The generator
therefore sends the tap array only k/2 of every fine index, and only the
sideband indices can be odd.

Delay line and fine taps
------------------------

The delay line D[e], e = 0 to F, holds the entries of the F+1 most recent
samples, D[e] being the entry of the sample e samples before the newest. For
pair (2i, 2i+1), D[0] is the entry of sample 2i+1, D[1] that of sample 2i, and
D[e] that of sample 2i+1-e. Entries from before sample 0
of the burst come from the stored history.

Fine tap j (0 to F-1) uses k(D[j]) for lane 1 (sample 2i+1) and k(D[j+1]) for
lane 0 (sample 2i), so tap j correlates every sample with the replica of the
sample j before it. Tap 0 is the earliest and tap F-1 the latest replica.

At the end of a burst the history H[e] = D[e] after the last pair,
e = 0 to F-1, is stored (H[0] is sample 255). At the next burst, before
sample 0, D[e+2] = H[e]. Only H[0] to H[F-2] are reloaded.

Sidebands
---------

The sideband spacing is S = min(``sb_spacing``, P-1), at most 19 for F = 40,
and S = 0 is allowed.
Lane 1 is centred at c1 = P and lane 0 at c0 = P+1, so both lanes look at the
same delay. The sidebands move only the code and keep the subcarrier of the
centre::

   E5a early (tap F)   = (2 + 4*a(D[c-S]) - m(D[c])) mod 8
   E5a late  (tap F+1) = (2 + 4*a(D[c+S]) - m(D[c])) mod 8
   E5b early (tap F+2) = (2 + 4*b(D[c-S]) + m(D[c])) mod 8
   E5b late  (tap F+3) = (2 + 4*b(D[c+S]) + m(D[c])) mod 8

with c = c1 for lane 1 and c = c0 for lane 0. The largest index used is
c0 + S = P+1 + P-1 = F, inside the delay line. For F = 40 (P = 20) and a
spacing of 5, lane 1 takes the code from D[15] and D[25] and the subcarrier
from D[20], and lane 0 from D[16], D[26] and D[21].

Code and subcarrier steps
-------------------------

Firmware can move the code or subcarrier phase once by toggling the request
bit in word 4c. At the channel's next load (t0+1) the generator compares it
with the acknowledge bit in word 4c+1, applies the step if they differ, and
stores the request value as the new acknowledge. The code step is signed
32-bit in units of 2^-32 chip, so its size is below half a chip. With
sum = pcode + step as a 33-bit signed value:

* sum >= 2^32: pcode = sum - 2^32 and one chip advance at the load, unless
  ``borrow_pending`` is set, in which case the two cancel (flag cleared, no
  advance);
* sum < 0: pcode = sum + 2^32 and ``borrow_pending`` = 1, so the next carry is
  cancelled;
* otherwise pcode = sum.

The subcarrier step adds a signed 32-bit value to ps modulo 2^32. The carrier
has no step.

A backward step across a chip boundary cannot step the LFSRs back, so the
generator keeps the current chip and cancels the next carry. Until the phase
next wraps, the code bits are those of the chip after the correct one. This
transient is a known approximation. It lasts less than half a chip of code
phase, at most five samples at the nominal 0.1 chip per sample. A second
backward step across a chip boundary while the flag is still set loses its
borrow. pcode still becomes sum + 2^32, but no second chip is borrowed, and
the flag stays set. That can only happen when the code phase does not wrap
within a whole burst (rcode x 256 < 2^31), far below any tracking rate.

Accumulation
------------

In every accumulate cycle each tap adds the rotations that its two lane
indices select, I and Q separately::

   x   = rot_lane0[index0] + rot_lane1[index1]          (|x| <= 640)
   acc = first ? x : acc + x                            (20-bit two's complement)

After 128 cycles the magnitude of acc is at most 81,920, so the 20-bit accumulator never
overflows. The burst sum of tap t is acc after the 128th cycle.

Worked examples
---------------

Wipe-off with I = 7, Q = -3 and pc[31:28] = 1 (C = 15, S = 6) gives u = 87 and
v = -87, which round to wI = 22 and wQ = -22. Rotation 1, on (5,5), gives
rI = 22*5 + (-22)*5 = 0 and rQ = (-22)*5 - 22*5 = -220, the product
(22 - 22j)(5 - 5j).

A tie: I = 1, Q = 0 and k = 3 (C = 6, S = 15) give u = 6 and v = -15, so
wI = 2 (1.5 rounds away from zero) and wQ = -4 (-3.75).

Saturation: I = Q = -8 and k = 2 (C = S = 11) give u = -176 and v = 0, so
wI = -32 and wQ = 0.

Replica index: for a = 1, b = 0 and m = 1, ka = 5 and kb = 3, so d = 6 and
k = 4. The E5a-Q phasor at 225 degrees and the E5b-Q phasor at 135 degrees add
up to 180 degrees. For a = b = 0 and m = 2, ka = 0 and kb = 4, the phasors
cancel and k = ka = 0.

Backward code step: with pcode = 0x1000_0000 (1/16 chip) and a step of
-0x2000_0000 (-1/8 chip), sum = -0x1000_0000, so pcode becomes 0xF000_0000 and
``borrow_pending`` is set. At rcode = 0x1999_999A the first step carries
(0x1_0999_999A), the carry is cancelled, and the replica is correct from the
second sample of the burst on.

Forward code step: pcode = 0xF000_0000 and a step of +0x2000_0000 give
sum = 0x1_1000_0000, so pcode becomes 0x1000_0000 and the chip advances at the
load.


Epochs and channel enables
==========================

An epoch is a programmed number of blocks (``blocks_per_epoch``, 400 in use,
or 1.001 ms), and 0 is taken as 1. Firmware's configuration reaches the core
through a commit, which copies the ring-side shadow into the committed configuration:
channel enables, ``run``, ``blocks_per_epoch``, ``power_shift``, the
configuration number and the F weights.

The active mask changes only at block starts, so after ``run`` is cleared or
an epoch ends it keeps the last block's channels until the next block starts.
With ``run`` clear, from that block on no epoch runs, blocks are consumed
without bursts and the mask is zero. With ``run`` set, an epoch starts at the
next ready block.
In the epoch's first block the active mask is loaded with the committed
enables, and at every later block it is ANDed with them. A disable therefore
applies at the next block, while a new enable waits for the first block of the
next epoch. Every reported channel thus has its first burst in block 0, and its
totals start from that burst. The block index b counts 0 to
``blocks_per_epoch`` - 1, and the burst flags are first = (b = 0) and
last = (b = ``blocks_per_epoch`` - 1).

The epoch settings (``blocks_per_epoch``, ``power_shift``, the configuration
number and the weights) are copied from the committed configuration when an
epoch starts and held while the epoch is open, that is until it has been
swapped or dropped. Only while no epoch is open and ``run`` is clear does the
copy follow the committed configuration, and it is then reloaded once after
each commit. The core copies a commit's enables and ``run`` one cycle before
its epoch settings. The sequencer takes the enables in the cycle before an
epoch starts and the epoch copy is loaded in the start cycle, so an epoch that
starts as a commit is applied takes its enables and its settings from the same
commit. At the swap the readout takes its own copy of the ended epoch's
settings, mask and number and holds it until its packet is complete. A packet
therefore always uses the settings of the epoch it reports, whatever is
committed while it is built or stalled.

The epoch ends one cycle after the drain has captured the last burst of its
last block (at t0+2 of that burst), or at the end of that block when no
channel is active. The reported mask is the active mask of the last block, so
a channel is reported when it was active in every block. When the drain and the totals write pipeline are empty, the totals
side either swaps the buffers, sets ``epoch_irq`` and starts the packet (if the
readout is idle), or drops the epoch (if the readout still holds the other
buffer). The swap and the close signal to the sequencer are registered one
cycle after this decision, and ``epoch_irq`` rises and the write buffer
changes on the same edge. A dropped epoch leaves its buffer in place, and the
next epoch's first bursts overwrite it. After an epoch end the sequencer
starts no new block until the epoch has been swapped or dropped, which costs
at most about 80 cycles. The blocks that become ready meanwhile wait in the
sample buffer.

The epoch number is 16 bits, 0 after a core reset, and increments at every
epoch end, swapped or dropped. EPOCH_STATUS shows the current number (the epoch
running, or the next to run) and the epoch in which the channels enabled by the
last applied commit start. For a commit applied while an epoch is running that
is the current number plus one, otherwise the current number. It is taken in
the cycle after the core copies the commit, the first in which the sequencer
can use the new enables. The core acknowledges the commit only after a status
word loaded after that cycle has reached the ring, so EPOCH_STATUS already
shows the start epoch when commit_done is set. Clearing ``run`` abandons the
epoch in progress at the next block, with no packet and no change to the
number. An epoch whose last block is already running still completes.

An example: epoch 5 is running when firmware enables channel 3 and commits in
block 120. EPOCH_STATUS reports 6 as the start epoch, channel 3 has its first
burst in block 0 of epoch 6 and is reported in the packet with epoch number 6.
If firmware later disables channel 3 in block 200 of epoch 7, its last burst is
in block 200 and it is missing from the packet of epoch 7.


Clocks and resets
=================

The block has two clock domains and no other clock. ``clk`` (977.5 ps) drives
the datapath, the six macros and the core side of every crossing. ``ring_clk``
(10 ns, asynchronous to ``clk``) drives the ring node and the configuration
shadow. The configuration logic is split by domain. ``config_shadow`` on
``ring_clk`` holds the shadow registers and the ring side of every crossing,
and ``config_core`` on ``clk`` holds the committed, epoch and readout copies
and the core side. The ring node owns ID, STATUS and CONTROL and makes every
refusal decision.

Each reset pin (``rst_n``, ``ring_rst_n``) is active low and goes to a
``reset_sync`` of its own domain, two flops with an asynchronous clear and
D = 1. Below it every reset is synchronous and active low, taken from a
register in its unit that re-times the synchronised reset. The units' re-timing
registers of one domain are identical, so synthesis merges them into one flop,
and the reset leaves that flop and reaches every unit in the next cycle. Its
paths are timed like any other register path (they had several hundred ps of
slack at the tree stage).
A clock gate's enable is ORed with its unit's reset, so gated registers see the
reset edge. The exceptions are the two words that the ring takes on a
handshake, the sequencer's read register and the core's status word. They have
no reset and their gates no reset term, so they hold through a core reset (see
`Clock domain crossings`_). In scan mode the synchroniser is bypassed and the
pin drives the reset tree directly.

Because the resets are synchronous below the synchroniser, the domain's clock
must run during reset. Outputs reach their reset values by the second rising
edge after the pin falls, and the pin must be held low for at least four rising
edges. After the pin rises, the synchroniser takes two edges and the unit
register one more, so a port takes its first transfer at the fourth rising
edge of its clock after the release. Anything presented earlier is ignored, and
no port accepts a transfer while the logic behind it is in reset:
``axis_tvalid`` and ``epoch_irq`` are 0, ``ring_out_valid`` is 0, and samples
and ring words are ignored.

Either domain can be reset while the other runs.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - ``rst_n`` alone
     - ``ring_rst_n`` alone
   * - Sample port and writer
     - samples ignored, writer restarts at block 0 with the first sample
       accepted after reset, held blocks released
     - unaffected
   * - Sequencer
     - idle, no epoch running, epoch number 0, active mask 0
     - unaffected until the default commit lands
   * - Committed and epoch configuration
     - every channel disabled and ``run`` 0. The epoch settings have no
       defined reset value, and the next commit rewrites them before they are
       used.
     - replaced by the default commit that the ring node sends after reset,
       so work stops at the next block
   * - Stream and interrupt
     - ``axis_tvalid``, ``axis_tlast`` and ``epoch_irq`` fall, a packet in
       flight is cut without ``axis_tlast``, overrun and drop counts cleared
     - unaffected, and a packet in flight completes
   * - State RAM and totals RAMs
     - contents kept but not trusted, and a store cut by the reset can leave
       words 4c+1 and 4c+2 from different bursts
     - a posted state access that the core has taken is completed with the
       address and data it copied, and its result is not reported
   * - Ring node and shadow
     - keep working. STATUS sets core_reset_seen and clears commit_done, a
       pending commit ends with commit_error, and commits are refused until
       the core is back. A pending access ends with access_error, and the
       access may or may not have been done. The exception is an access that
       the core finished before its reset and whose acknowledge reached the
       ring before the reset did. Its real result is reported (access_done, or
       access_error for a refused write, with ACCESS_DATA holding the word
       read).
     - ``ring_out_valid`` 0 and ring input ignored, a frame in flight dropped,
       shadow and STATUS at their reset values, status registers read 0 until
       the next status word arrives. That word can be one that the core
       loaded before the reset, so they are current again only from the
       second word, twelve ring cycles after ``ring_rst_n`` rises. The
       default commit follows, and shadow writes return busy until it is
       acknowledged (about 100 to 200 ns). core_reset_seen is not set.
   * - Pending interrupt clear
     - completes after the core leaves reset, without effect
     - may or may not take effect

After a core reset firmware rewrites the state of every channel it will use
and commits again. The default commit that follows a ring reset is not
cancelled by a core reset. It waits until the core is back and is then
applied, so after both resets (power-up) commit_busy stays set until the core
is out of reset. After power-up STATUS reads commit_done and core_reset_seen
set, and firmware clears them. After a ring reset firmware waits until the
default commit has completed (commit_busy clear), then rewrites the shadow and
the channel state, and commits. A write of word 4c+1 or 4c+2 of a channel that
ran in the block in progress is refused until the next block starts, so
firmware repeats it after access_error. A commit cut by a ring reset is
applied in full or not at all (see `Clock domain crossings`_), and the default
commit that follows overrides it. Only the block that starts in between can
run with those settings. The register-level outcomes are listed in the
interface description.


Clock domain crossings
======================

Every signal between the domains goes through one of two schemes, both built
from ``sync_cell`` (two flops, synchronous reset):

* a level through a ``sync_cell`` (handshake requests and acknowledges,
  ``core_alive`` and ``rst_seen``);
* a four-phase request and acknowledge, with the data held stable from before
  the request rises until the acknowledge is seen.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Crossing
     - Direction
     - Data held with the request
   * - Commit
     - ring to core
     - shadow (enables, ``run``, ``blocks_per_epoch``, ``power_shift``,
       configuration number, weights)
   * - Posted state access
     - both
     - word address, write flag and 256-bit data with the request (copied by
       the core when it takes the request), read data and error flag with the
       acknowledge, held from the acknowledge's rise until the next access
       ends, through a core reset
   * - Interrupt clear
     - ring to core
     - none
   * - Status
     - core to ring
     - epoch number, start epoch, ``epoch_irq``, overrun total, drop total,
       BURST_TIMING fields, loaded whenever request and acknowledge are both
       low and ``core_alive`` is high, so a new word follows every completed
       transfer, and held until the ring has taken it, through a reset of
       either domain
   * - Core reset state
     - both
     - ``core_alive`` (core to ring) and ``rst_seen`` (ring to core), levels

The core drives ``core_alive`` low in reset. When the ring side sees it low it
cancels pending work as listed above and raises ``rst_seen``. The core raises
``core_alive`` after it has seen ``rst_seen`` high and the commit and access
requests low, and the ring drops ``rst_seen`` when it sees ``core_alive``
high. After a ring reset the ring side ignores its synchronised copy of
``core_alive`` for the two cycles that the synchroniser takes to fill, so that
a ring reset alone is not taken for a core reset.

The ring takes the result of an access (the refusal flag and, for a read, the
sequencer's read register ``acc_rdata`` into ACCESS_DATA) on its synchronised
acknowledge, and the status word on its synchronised request. Both lag the
core by two to three ring cycles, and a core reset in that window must not
change the words under the ring. The core's refusal flag therefore has no
reset and changes only when an access ends, and the read register changes only
at the end of a read. (Both can also load on the reset edge that cuts an access
in its last cycle, when no acknowledge of that access is in flight.) Both hold
through a core reset until the next access ends, which can start only after the
ring has finished with the current one. The status word is loaded only while
``core_alive`` is high, so never in reset and, outside the case below, never
before the ring has seen the reset, and it also holds until the ring has taken
it. What the ring reports for an access cut by a core reset is listed under
`Clocks and resets`_.

In the other direction the core takes the ring's words (the shadow for a
commit, the address, write flag and data of an access) within about five core
cycles of the request's rise: the synchroniser, one copy cycle, and for a
commit the epoch settings one cycle after the enables. A ring reset can change
those words only at a ring edge, and the next edge comes 10 ns after the
request rose, so a ring reset during a commit makes the core apply it in full
or not at all, never in part.

One case is not covered. If a second core reset ends while the ring still
holds ``rst_seen`` high from the first (a window of a few ring cycles after
the core comes out of the first reset), the core can raise ``core_alive``
again before the ring has seen it low, so core_reset_seen is not set a second
time and commit_done is not cleared. A commit pending across that reset is
still cancelled, because the core waits for the commit request to fall. The
status word can then be loaded within one core period of the ring taking the
previous word on its late copy of the request, so the ring can capture a mix
of the two. Both words are loaded just after a reset and hold the reset values
of the status fields, so in practice the mix is the same word. The testbench
does not produce this case; it is listed as an open weakness.

Every crossing path is constrained with ``set_max_delay -ignore_clock_latency``
of one core period (0.9775 ns) and its hold check is removed. The receiving
flop is a synchroniser or holds data that the handshake keeps stable, so hold
is meaningless there, and the bound keeps the skew between the data bits well
under the two-flop delay of the request. ``ring_node_id`` is a static strap and
is not synchronised.


Power
=====

The specification limits standard-cell power at TT with testbench activity to
15% of full load (16 channels) when idle (samples flowing, no channel enabled)
and to 35% with four channels active. The power of the per-channel work scales
with the number of channels, so four-channel power is about
idle + (full - idle)/4. The 35% limit then gives idle <= (0.35 - 0.25)/0.75 =
13.3% of full load, which is tighter than the 15% limit. We budget idle at 10%,
which puts four channels at about 32.5%.

When idle, only the sample writer with the sample RAM's write port, the ring
node, the control and handshake registers and the clock trunk up to the gates
may switch. Everything else sits
behind a clock gate (``clock_gate``, an ``ICGx1_ASAP7_75t_R``), and a gated
register holds its value, so the broadcast nets, the tap selects and the shape
unit's operands stop switching without extra isolation logic. Each gate's
enable is a busy term registered or decoded in the same cycle from registers
of the clock domain, in its own unit or upstream of it, and ORed with the
unit's reset as described under `Clocks and resets`_, so work that runs after
a burst (drain, swap, readout) keeps its clock.

Gating never changes what a register holds. A gate's enable is high in every
cycle in which a register below it would take a new value in the ungated
design, so the enable may be wider than that but never narrower. Where a gate
covers a group of control registers (the sequencer and the shadow groups in
the table below), its enable is the union of the conditions under which the
group's registers are written, taken from the same signals that drive them.

The clock trunk up to the gates runs at the full rate in every workload, so
every sink on it costs power even at idle, and the trunk is carried to every
place where a gate or an ungated register sits. The tap array therefore has
one gate for all lane sum registers and one for all accumulators, because
every tap registers its lane sum and accumulates in the same cycles. Below
them the tree spreads over the array, and it stops whenever no burst runs.
No gate is placed in front of another, so every gated branch has one gate
delay and the tree stage balances gated and ungated branches as before.

A gate that drives a tree over the whole array sees the clock earlier than
the registers below it, by the depth of that tree, so its enable has that
much less time. Each of the two array gates therefore takes its enable from
a register of the tap array on the free clock, which is placed beside the
gate: ``lane_valid`` for the lane sum gate and ``accumulate_enable``, a copy
of the rotator's ``accumulate_valid`` loaded from the same source one cycle
earlier, for the accumulator gate.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Gated registers
     - Enable
   * - Every tap's lane sum registers, one gate for the array
     - lane valid (the select line shifted in the cycle before)
   * - Every tap's accumulators, one gate for the array
     - accumulate valid (accumulating or loading)
   * - Rotation products, each of the two fine broadcast copies, the
       sideband copy
     - valid bit of the stage before
   * - Tap select line
     - index valid, or history load
   * - Replica generator and wipe-off
     - generator loading or running, then the valid bit delayed stage by stage
   * - Drain buffer
     - capture, or words left to hand over
   * - Totals unit
     - word in its read-add-write pipeline
   * - Readout, shape unit and skid buffer
     - packet in progress
   * - Registers beside each macro
     - that macro's chip enable term
   * - Committed enables and ``run``
     - commit being applied
   * - Committed epoch settings
     - the cycle after a commit is applied
   * - Epoch copy of settings
     - epoch start, or the one reload after a commit while no epoch is open
   * - Readout copy of settings
     - swap
   * - Core copy of a posted access
     - access taken
   * - Status word to the ring
     - word being loaded
   * - Sequencer block and epoch registers (``next_block``,
       ``current_block``, ``active``, ``block_index``, ``epoch_running``,
       ``epoch_mask``, ``epoch_number``, ``epoch_count``, ``release_block``)
     - a ready block being taken in the idle state, or the finish state
   * - Sequencer channel registers (``step``, ``channel``, ``remaining``,
       ``channel_leading``, ``burst_channel``, ``burst_first``,
       ``burst_last``)
     - the block or burst state
   * - Sequencer switch and burst figures
     - accumulate valid, or either counter below its limit of 255
   * - Shadow lobe weights
     - a ring write to a weight register
   * - Shadow access registers (ACCESS and ACCESS_DATA)
     - a ring write to ACCESS or ACCESS_DATA, or a read result being taken
   * - Shadow copy of the status word
     - the status word being taken (synchronised request high, acknowledge
       low)

The other control registers and all handshake registers are on ungated clocks.
In the sequencer these are ``sequence_state`` and ``awaiting_close``, which
change in the idle state, and the one-cycle pulses ``epoch_start``,
``epoch_end``, ``block_release`` and ``burst_capture``, which must fall again
in the cycle after they rise. The test
enable of every gate is ``scan_en``.


Scan
====

Scan uses mux-D flops (``SDFH``), which have only a QN output, so each chain
inverts from flop to flop and the shift simulation accounts for it. There are
16 chains on ``clk`` (``scan_in``/``scan_out`` 0 to 15) and one on ``ring_clk``
(chain 16), stitched in placement order. The ``reset_sync`` flops are not
scanned, and no chain ends on the first stage of a synchroniser.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Pin
     - Role
   * - ``scan_mode``
     - held high in test: the reset synchronisers pass the reset pins through,
       every macro chip enable is forced low, and ``scan_out`` is enabled
       (it is low otherwise)
   * - ``scan_en``
     - selects the scan input of every scan flop and opens every clock gate
       (test enable)

In the RTL the scan ports exist, ``scan_in`` is unused and ``scan_out`` is tied
low. Scan shift runs at 100 MHz on both clocks (mode ``shift``).


Floorplan
=========

The core size below is an estimate from the trial synthesis. The flow derives
the core from its own synthesis result, and its figures will replace these.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Area (um2)
   * - ``fakeregfile_128x64`` (sample RAM)
     - 8.36 x 33.6 um
     - 281
   * - ``fakeram7_64x256`` (state RAM)
     - 33.25 x 46.8 um
     - 1,556
   * - ``fakeram_256x128`` (totals, four)
     - 16.72 x 84.0 um each
     - 5,618
   * - Macros
     -
     - 7,455
   * - Standard cells, trial synthesis at F = 40 (estimate)
     -
     - about 9,400
   * - Core at 48% utilization (estimate)
     - 222 x 158 um (1.4 : 1)
     - about 35,100

The trial synthesis at F = 40 reports 72,731 cells and 16,700 um2, which
includes the six macros at their Liberty areas (7,296 um2). That leaves about
9,400 um2 of standard cells. With the macros at their outline areas the core
area is (7,455 + 9,400) / 0.48 = 35,100 um2. A width of 1.4 times the height
gives a height of sqrt(35,100 / 1.4) = 158 um and a width of 222 um. The flow
counts every flop at the area of the scan flop that replaces it before
placement, so its core will come out larger than this estimate.

Data flows from west to east. Samples enter on the west edge, the stream and
``epoch_irq`` leave on the east edge, the ring is on the north edge and the
scan ports on the south edge. All macro pins are on M4 along one vertical edge
(the west edge in R0), so each macro is placed R0 or MY with its pins facing
the logic that drives it, flush with a core edge.

* The sample RAM sits at the west edge beside the sample pins, pins facing
  east (MY).
* The state RAM sits west of centre with its pins facing the replica
  generator.
* The tap array fills the centre, fed from its west side by the two fine
  broadcast copies, one for each half of the fine taps, and by the sideband
  copy.
* A bank is 84 um tall, so two cannot stack in a 158 um core. The four banks
  stand side by side in an east region about 85 to 90 um wide, flush with the
  south edge, as two facing pairs (MY, a channel of about 9 um, R0). The totals
  registers sit in the channels, and the readout, shape unit and skid buffer
  above the banks.
* The stream pins and ``epoch_irq`` are on the east edge above the banks, and
  the ring node and configuration registers under the north edge.

Signals use M1 to M7. One third of the M7 tracks over the block is reserved for
the top's front-end control and the second antenna's sample routes. The
reservation is made of vertical M7 routing blockages in evenly spaced stripes
covering one third of the core width (about 74 um, or about 1,155 tracks at
the 64 nm M7 pitch, for a 222 um core). The stripes are kept free of power
vias and are written into the abstract.

Power uses M8 and M9 straps at a pitch of at most 40 um, with followpin rails
on M1 and M2 and via stacks between them, placed outside the M7 stripes. The
supply pins are the M9 straps. Static IR drop is limited to 2% per rail
(14 mV of 0.7 V) from the M9 straps, with the macro powers that the
specification gives for the analysis: 2.0 mW per totals bank, 1.5 mW for the
state RAM and 1.0 mW for the sample RAM.


Timing budget
=============

Setup is signed off at SS (0.63 V, 100 C) with 5% OCV derate and 30 ps clock
uncertainty, hold at SS and FF with 8 ps.

.. list-table:: Register-to-register stage at SS
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 977.5
   * - Setup uncertainty
     - 30
   * - Scan flop setup (``SDFHx1``, typical slew)
     - about 35
   * - 5% derate on the data path
     - about 43.5
   * - Scan flop clock to output (``SDFHx1``, typical load)
     - about 85
   * - Left for logic and wire
     - about 784

Each stage is therefore planned for about 800 ps of logic and wire. The
longest paths are the broadcast across the tap array (about 80 um) into a
tap's select, sign and lane add, the 20-bit accumulate with clear, the NCO
double step, the 33-bit add of the totals unit, and the shape unit's squares
and weight product, each a pipeline stage of its own. Wipe-off multiplies in
one stage and rounds and saturates in the next, and the totals saturate on
the way to the bank pin registers. Macro paths go from a register to the macro
or from the macro to a register. The one exception is the sample RAM's ``wmask_in``, which is tied to
all ones and has no timing path. The macros' Liberty views are typical only
(218 ps clock to output, 50 ps setup), so macro path timing at SS is an
estimate and carries an extra 10% derate.

.. list-table:: Port budgets (clk unless noted)
   :header-rows: 1

   * - Ports
     - External delay
     - Left inside, less uncertainty
   * - ``smp_*`` (input)
     - 390 ps
     - 557.5 ps to the port register
   * - ``axis_tready`` (input)
     - 490 ps
     - 457.5 ps to its register
   * - ``axis_tdata``, ``axis_tvalid``, ``axis_tlast``, ``epoch_irq`` (output)
     - 490 ps
     - 457.5 ps from the clock to the pin
   * - ``ring_*`` (``ring_clk``)
     - 4.5 ns
     - 5.2 ns
   * - ``scan_*`` (mode ``shift``, both clocks 10 ns)
     - 4.5 ns
     - 5.47 ns on ``clk``, 5.2 ns on ``ring_clk``
