====================================================
Fourteenth pass: one gating level, power on extraction
====================================================

Route-14 is a trial of the release 1.2 power change, built to see its power on
the block's own extraction before the remaining fixes. It was built from a
copy of the working tree whose RTL, flow, constraints, scripts, tests and
Makefile equal commit 3b35685 (the tap array on two array gates, the
rotator's flags on a gate of their own, the sequencer and shadow groups
gated), into an empty build folder: ``make cts THREADS=10``, then ``make
build/flow/final.gds THREADS=11``. An independent review of its tree stage
then found the two timing faults R26 and R27, fixed in commit 4afe45a, which
route-14 does not contain. Sign-off, the views and the release run were not
run on it.

Stages
======

.. list-table:: Stage times (s)
   :header-rows: 1

   * - stage
     - route-14
     - route-13
   * - synthesis
     - 122
     - 78
   * - floorplan, grid, scan
     - 43
     - 32
   * - global placement
     - 753
     - 559
   * - placement
     - 136
     - 102
   * - clock tree
     - 1,414
     - 1,039
   * - route (detailed route alone)
     - 7,147 (5,446)
     - 7,069 (5,960)
   * - swaps
     - 1,227
     - 1,063

The first stages ran beside other builds, so their times are longer than
route-13's. The detailed route took 90 min 46 s at 11 threads with a peak of
30.2 GB, from 24,464 violations after its first pass to none after the
seventh (route-13: 99 min 20 s, 23,729).

The swaps left 24 misses: 22 register and SRAM clock pins between 60.2 and
73.2 ps at SS (the sample writer's input registers, three bank write-data
registers, the state RAM's clock and enables) and two signal pins at 321 and
322 ps. The flow then starts the wire ECO, a whole-block route. It was
stopped by hand, and the finish stage ran on the swapped block, so that its
power could be measured in this pass. The block is therefore not a release
candidate.

Tree stage and route
====================

.. list-table:: Against route-13
   :header-rows: 1

   * - figure
     - route-14
     - route-13
   * - clk arrival at SS, min, mean, max (ps)
     - 369.1, 415.0, 435.4
     - 386.5, 419.6, 443.6
   * - skew at SS and FF, tree stage (ps)
     - 66.3 and 39.2
     - 57.1 and 46.0
   * - padding buffers behind gates
     - 36
     - 261
   * - hold cells, tree stage and route stage
     - 2,008 and 1,028
     - 2,307 and 547
   * - setup and hold at global route before repair (ps)
     - -86.11 and -47.36
     - -47.81 and -8.56
   * - after the detailed route, extracted (ps)
     - setup -4.49, hold -6.29
     - setup 0.00, hold -5.81
   * - after the swaps (ps)
     - setup +5.98, hold +3.00
     - setup +28.68, hold +1.22

With one gate for all accumulators and one for all lane sums, the tree
builder spread the array's registers under two deep trees, and the padding
that brought the 88 shallow tap branches up to the latest branch was no
longer needed (36 buffers against 261). The hold repair at global route
doubled, and its worst miss before repair went from -8.56 to -47.36 ps; the
classes of these cells are not yet counted. The two setup misses after the
detailed route were a tap accumulator (the accumulate path of R27) and the
generator's state gate enable.

Where the router struggles
==========================

The router's DRC report is now kept for each optimization iteration from the
first on (``-drc_report_iter_step 1``); the pass before it, with 24,464
violations, writes none. ``scripts/drc_summary.py`` places each violation of
the first kept report (3,343, after the first optimization iteration) by
rule, layer, 20 um tile and the nearest placed cell::

    By rule and layer
      Lef58EolKeepOut  M2     1308  39.1%
      Metal Spacing    M3      366  10.9%
      Lef58SpacingEndOfLine M2      285   8.5%
      Recheck          M2      275   8.2%
      Metal Spacing    M1      229   6.9%

    By master of the nearest cell, the ten most common, with violations per 100 placed cells
      SDFHx1                    536  16.0%    4.3 of 12440
      OAI221xp5                 330   9.9%   42.5 of 777
      A2O1A1Ixp33               164   4.9%   29.3 of 559
      INVxp67                   156   4.7%    2.8 of 5637
      OAI21xp5                  124   3.7%    4.7 of 2655

The first pass's own counts by layer, from the log, put 17,011 of its 24,464
violations on M2, 8,949 of them end-of-line keep-out. Most violations are on
M2 and M1 at cell pins. Two of the kit's weak cells stand out: OAI221xp5 and
A2O1A1Ixp33 are 1.9% of the placed cells and carry 14.8% of the violations,
at six to nine times the block's rate of 4.8 per 100 cells, and the
second iteration's report shows the same two (27.4 and 20.2 per 100 cells).
No tile holds more than 4.8% of the violations; the fullest lie around the
state RAM (x 80 to 120 um, y 20 to 60 um). The tap array is not a hot spot.
Synthesis maps the logic outside the tap array and the rotator to the kit's
weak ``xp`` cells for their area, while every later stage keeps them out.
Keeping these two out of synthesis as well, or padding them in placement, is
the fix that placement can make; it has not been built.

Power on extraction
===================

The gate-level runs of the power script used the netlist of the routed
database (``route.odb``; the swaps change only cell flavours, and the finish
stage adds fill), and every workload passed the bench. The script then read
the finished block with its own extraction. Against release 1.1 on the same
basis (record "Power of release 1.1 on its own extraction"), standard cells
at TT::

    workload   channels  power_mW   ratio  limit result
    workload         16   24.1540  1.0000      -      -
    four              4    7.2204  0.2989   0.35   PASS
    idle              0    1.5574  0.0645   0.15   PASS

.. list-table:: Against the targets of release 1.2, mW
   :header-rows: 1

   * - figure
     - release 1.1 (route-13)
     - route-14
     - change
     - target
   * - idle
     - 2.585
     - 1.557
     - 60.3%
     - at most 70%
   * - four channels
     - 8.446
     - 7.220
     - 85.5%
     - at most 90%
   * - 16 channels
     - 25.99
     - 24.15
     - 92.9%
     - not above
   * - idle share of 16 channels
     - 9.94%
     - 6.45%
     -
     - at most 13%
   * - four-channel share
     - 32.49%
     - 29.89%
     -
     - at most 33%

.. list-table:: Where it came from, mW at idle (16 channels in brackets)
   :header-rows: 1

   * - branch or unit
     - release 1.1
     - route-14
   * - clk tree above the gates
     - 1.589
     - 0.998
   * - registers on clk, ungated (count)
     - 0.437 (333)
     - 0.206 (156)
   * - ring_clk tree and registers
     - 0.239
     - 0.060
   * - clock gates (count)
     - 0.051 (131)
     - 0.020 (52)
   * - clk tree below the gates
     - 0.031 (6.480)
     - 0.032 (5.389)
   * - sequencer
     - 0.269
     - 0.049
   * - configuration shadow
     - 0.121
     - 0.036

The trunk above the gates still takes 1.00 mW, 64% of idle, because it
reaches the ungated registers and the gates that remain in every unit; the
sequencer and the shadow now draw little at idle. At 16 channels the tree
below the gates fell by 1.09 mW, because the two array trees replaced 88 tap
branches that were padded to the latest arrival.

Figures not yet at release 1.1's level
======================================

The block has 3,035 hold cells (``scripts/hold_buffers.tcl``) against
2,854: SRAM inputs 210 (322), functional from a flop 1,904 (1,749), from
logic 111 (2), other inputs 47 (45), scan hops 746 (717) and scan inputs 17
(19), with release 1.1's counts in brackets. The route stage's hold repair
doubled (1,028 against 547), and the growth is on flop-to-flop paths, where
the array's two deep trees now meet the registers around them. Setup after
the swaps is +5.98 ps at SS against +28.68 ps, and 24 slew misses were left
for the wire ECO.

The clock arrival script on the finished block (with the ECO stopped) gives::

    clock     corner registers     min    mean     max   skew   macros     min     max
    clk       ss         11598   360.8   390.8   462.7  102.0        7   380.4   396.3
    clk       ff         11598   214.2   236.3   301.1   87.0        7   227.0   240.0
    ring_clk  ss           846   202.4   220.9   244.3   41.9

The clk skew grew from 66.3 ps at the tree stage to 102.0 ps at SS after
routing (route-13: 67.0 ps), because the latest arrival rose to 462.7 ps
while the mean fell. A listing of the arrivals at SS on the same extraction
puts the latest on one branch, the generator's secondary code registers
behind its code gate (``secondary_a`` and ``secondary_b``, 457.6 to 462.7
ps), with 116 generator and 57 sequencer registers above 430 ps. The array's
registers are not among them. The earliest are configuration copies in
``config_core`` and the state RAM's registers, at 360.8 to 364 ps. So the
skew comes from a late gated branch in the generator after routing, not
from the array trees. These, and the review's R26 and R27, are the next work
before release 1.2 is built.
