==============================================
Clock tree trials: trunk clock pins and skew
==============================================

Trials cts-t1 to cts-t5 repeat the tree stage of route-8 (commit a8a1575) on
route-8's placed database, each with the ``flow/cts.tcl`` of one change on
this branch, at four threads, and stop after the stage. Cts-t2 was stopped
early and replaced by cts-t3. The figures come from each trial's
``reports/cts.txt`` and from ``scripts/hold_buffers.tcl`` run on its
``cts.odb``. The split of arrival by branch and of hold cells by launch and
capture was measured with the clock arrival procedures of the sign-off SDC on
the same databases, with placement-estimated wires.

Register clock pins on trunk nets
=================================

The tree builder clusters the 333 sinks of ``clk_regs`` into 42 clusters but
builds 41 leaf buffers, and hangs the cluster of one (the totals bank 2 chip
enable register at 203.0, 86.5 um) on ``clknet_2_2_0_clk_regs`` beside ten
leaf buffer inputs. The same happens under the shape unit's gate, where
``u_shape_unit.word_starts_channel$_DFFE_PP_/CLK`` sits on
``clknet_2_1_0_u_shape_unit.shape_clk`` beside nine buffers. Route-8's clock
pin patch moved only the first, because only its slew was over the limit, so
the second is still on a trunk net in the finished block.

After ``clock_tree_synthesis`` the stage now finds every register or macro
clock pin on a net that also drives branching buffers or gates, and tries it
on the nearest leaf below that net and on a tree buffer of its own on the
net. It keeps the place whose arrival at SS is nearer the mean of the
registers below the trunk. The macros join the tree after this step, so they
can no longer land on a trunk net either. At the end of the stage the same
search runs again, its count goes into the report, and a pin still on a trunk
net fails the stage after the database and reports are written.

From cts-t1's report::

    register and macro clock pins moved off trunk nets 2
      u_shape_unit.word_starts_channel$_DFFE_PP_/CLK from clknet_2_1_0_u_shape_unit.shape_clk
        to leaf clknet_leaf_52_u_shape_unit.shape_clk, 395.9 ps at SS against a mean of 395.2 (own buffer 392.2)
      u_totals_ram_2.chip_enable$_SDFF_PN0_/CLK from clknet_2_2_0_clk_regs
        to its own buffer clktrunk_1, 433.3 ps at SS against a mean of 434.0 (nearest leaf 438.1)
    register and macro clock pins left on trunk nets 0

Route-8's database right after the tree gives the same two pins, and its
finished block still has the shape unit register on its trunk net.

Where the skew comes from
=========================

Clock arrival at SS on route-8's tree stage, by branch:

.. list-table::
   :header-rows: 1

   * - branch
     - registers
     - min (ps)
     - mean (ps)
     - max (ps)
   * - under a clock gate
     - 11,263
     - 403.4
     - 450.6
     - 489.6
   * - under no gate
     - 323
     - 382.6
     - 413.8
     - 444.0
   * - port registers with a clock buffer of their own
     - 10
     - 429.5
     - 433.4
     - 434.9
   * - SRAM clock pins, on leaves of the ungated tree
     - 7
     - 430.1
     - 437.3
     - 446.1

The gated branches were padded towards the latest of them, but the ungated
tree took no padding at all, so its registers were the earliest of the block
and set the minimum. The latest branch was the replica generator's state gate
(452 registers, 471 to 490 ps). Its subtree is three levels deep behind two
padding buffers, which add 31 to 39 ps each behind a lightly loaded gate,
more than the mean trunk padding delay that the buffer count was worked out
from.

For each chain of hold cells on a path from a flop we took the launching flop
and the capturing registers (or SRAM) and the largest capture-minus-launch
arrival at FF. A skew of s ps there costs about s / 34 hold cells, since one
HB4xp67 adds 34 ps at FF. This gives the cells that skew accounts for:

.. list-table::
   :header-rows: 1

   * - launch to capture
     - cells, route-8
     - of them skew
     - cells, cts-t1
     - of them skew
   * - gated to gated
     - 1,313
     - 246
     - 1,803
     - 416
   * - ungated to gated
     - 123
     - 88
     - 141
     - 117
   * - gated to SRAM, through logic
     - 884
     - 18
     - 875
     - 0
   * - other (port registers, ungated to SRAM)
     - 15
     - 7
     - 19
     - 9
   * - total
     - 2,335
     - 359
     - 2,838
     - 542

On route-8 about 15% of the class comes from launch/capture skew, and on
cts-t1 19%. The rest is hold margin on short flop-to-flop paths and the SRAM
hold time. The gated-to-gated share sits on a few pairs of gates, an early
one launching into a late one: the epoch gate into the core's readout gate
(76 cells), the core's access gate into the state RAM's data gate (54),
the replica generator's rate gate into its state gate (22), and the
readout gate and the state RAM's capture gate into the status and state
gates. The ungated tree accounts for 88 cells, 65 of them into the status
gate. The SRAM clock pins cost no skew cells on this class, because they
arrive ahead of the registers that launch into them. Their arrival does set
the hold cells on SRAM inputs (469, a separate class), as cts-t3 showed.
The swap to ICGx2 LVT was not separated out. It happens before the tree is
built, and the tree builder balances against the faster gate.

Cts-t1 differs from route-8 beyond the two moved pins. With the totals bank 2
SRAM on a buffer of its own, its old leaf needed less slew repair (10
drivers upsized and one net split against 16 and 5), and the state gate's
subtree ended 22 ps later, with one more padding buffer. The other gates
were padded towards it.

Fix
===

Every branch is now padded one buffer per pass and timed again before the
next, up to eight passes, and a buffer that takes its branch past the
ceiling comes out again. After the first pass the step is what the branch's
last buffer added, not the mean trunk padding delay, which is shorter than
what a buffer adds behind a lightly loaded gate. This is what cut the hold
cells on paths from a flop, from 2,838 in cts-t1 to 2,031 in cts-t3 (mostly
gated to gated, 1,803 to 1,010 cells) and 2,055 in cts-t5, which has no root
buffer.

The register tree under no gate was also padded at its root, the highest
buffer whose registers are all ungated (``delaybuf_75_clk`` here). In cts-t3
two full-rate buffers raised it by 45 ps, and the SS skew fell to 94.2 ps.
The seven SRAM clock pins hang on that tree, however, and rose by the same
amount, so the hold cells on SRAM inputs went from 187 to 694 and those on
paths from logic from 99 to 457. Cts-t4 tried each macro clock pin on a
buffer of its own on the net above its leaf. That won back only 1.5 to 9 ps,
since the net above rises with the root too, and the hold cells stayed at
4,103. It was dropped. Cts-t5 raises the root only while its earliest
register is more than half a buffer ahead of the earliest gated one. The
root is judged in the first pass, before the gates are padded, when the
earliest gated register was still ahead of it, so it took no buffer at all.
The SRAM clocks stayed where they were, and the hold cells fell to 3,431,
but the ungated registers set the minimum again and the SS skew is 110.6 ps.

Results
=======

.. list-table::
   :header-rows: 1

   * - 
     - route-8
     - cts-t1
     - cts-t3
     - cts-t5
   * - clock arrival at SS, min / mean / max (ps)
     - 382.6 / 449.6 / 489.6
     - 404.1 / 460.4 / 512.3
     - 420.6 / 475.9 / 514.7
     - 404.1 / 474.7 / 514.7
   * - skew at SS (ps)
     - 106.9
     - 108.2
     - 94.2
     - 110.6
   * - clock arrival at FF, min / mean / max (ps)
     - 229.1 / 268.8 / 299.7
     - 237.9 / 275.3 / 306.3
     - 246.6 / 284.9 / 312.0
     - 237.9 / 284.1 / 312.0
   * - skew at FF (ps)
     - 70.6
     - 68.5
     - 65.4
     - 74.1
   * - SRAM clock pins at SS (ps)
     - 430.1 to 446.1
     - 428.7 to 446.1
     - 473.1 to 490.5
     - 428.7 to 446.1
   * - hold cells added at the tree stage
     - 3,916
     - 4,025
     - 4,137
     - 3,431
   * - of them from a flop / on SRAM inputs / from logic
     - 2,335 / 469 / 172
     - 2,838 / 187 / 99
     - 2,031 / 694 / 457
     - 2,055 / 74 / 353
   * - setup cells added
     - 7
     - 6
     - 8
     - 6
   * - buffers behind gates / at the ungated root / at port registers
     - 350 / 0 / 10
     - 405 / 0 / 15
     - 506 / 2 / 0
     - 506 / 0 / 24
   * - clock buffers at the full clock rate / behind gates
     - 260 / 1,880
     - 266 / 1,931
     - 253 / 2,032
     - 275 / 2,032
   * - idle power of the full-rate clock buffers (mW)
     - 1.77
     - 1.78
     - 1.77
     - 1.79

Clock pin slew at TT, estimated from placement, is 61.8 ps on route-8's tree
stage (``u_totals_ram_2.read_done``) and 61.4 ps on cts-t3 and cts-t5 (the
state RAM's clock pin). These estimates are above sign-off's 60 ps in every
trial, route-8 included. The routed block is held to the limit by the ECO's
clock repair, which these trials did not run. Every port register stays
within 48.9 ps of the mean arrival. The worst one, in cts-t5, is 26.1 ps
ahead at SS and 22.2 ps ahead at FF (``u_readout.outstanding[1]``), and in
cts-t3 it is 20.9 and 17.0 ps ahead. Setup after repair is 0.00 ps in cts-t1
and cts-t3, and -72.67 ps in cts-t5 against route-8's -69.09 ps.

The idle power of the tree was estimated with ``report_power`` at TT, with
placement-estimated wires and route-8's idle activity file, summed over the
clock buffers with no gate above them. Buffers behind gates add 0.02 mW at
idle in every trial. The same method gives 1.77 mW for route-8's tree stage,
against the 1.50 mW that the power script found on the routed block, so the
figures compare the trials with each other and not with the release.

Not checked
===========

No trial was routed, so the skew, slew and hold figures are placement
estimates, and the routed block's hold cells (4,200 in route-8) were not
measured. The block's idle, four-channel and 16-channel power were not run
again. The gate swap's share of the skew was not measured. The root rule of
cts-t5 with the root judged after the gates are padded was not run.
The replica generator's state gate (452 registers, 496 to 515 ps at SS in
cts-t3) sets the ceiling in every trial, and its subtree was not changed.
