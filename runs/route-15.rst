==============================================
Fifteenth pass: release 1.2 from a clean clone
==============================================

Route-15 is the release 1.2 block. It was built from a clean clone of commit
f54d164 (the gated RTL of commit 4afe45a with the held access result and
status word) into an empty build folder with ``make build/flow/final.gds
THREADS=11``. The commits after f54d164 change the testbench, the documents
and the sign-off configuration, and no flow input, so ``make`` rebuilt
nothing when the clone was moved to them. ``make signoff THREADS=6`` ran at
commit 81a1086, ``make views THREADS=2`` and ``make check-views`` beside it,
and the release run after them.

Stages
======

.. list-table:: Stage times (s)
   :header-rows: 1

   * - stage
     - route-15
     - route-14
     - route-13
   * - synthesis
     - 43
     - 122
     - 78
   * - floorplan, grid, scan
     - 17
     - 43
     - 32
   * - global placement
     - 276
     - 753
     - 559
   * - placement
     - 61
     - 136
     - 102
   * - clock tree
     - 509
     - 1,414
     - 1,039
   * - route (detailed route alone)
     - 3,382 (2,731)
     - 7,147 (5,446)
     - 7,069 (5,960)
   * - swaps
     - 788
     - 1,227
     - 1,063
   * - finish and GDS
     - 246
     - 445
     - 403
   * - total
     - 5,323 (1 h 29 min)
     - stopped in the wire ECO
     - 10,345 (2 h 52 min)

This machine is faster than the one that built route-13 and route-14, so
the times compare only within a run. The detailed route went from 23,748
violations after its first pass to none after the eighth (45 min 31 s at 11
threads, peak 29.3 GB)::

    [INFO DRT-0199]   Number of violations = 23748.
    [INFO DRT-0199]   Number of violations = 3526.
    ...
    [INFO DRT-0199]   Number of violations = 0.

The swaps mended everything the route left (``reports/eco_swap.txt``), so the
block was routed once and the wire ECO did not run::

    Before: func setup -3.53 ps, func hold -13.94 ps, shift hold -13.94 ps, pins over 310 ps 3
    After: func setup 6.85 ps, func hold 0.29 ps, shift hold 0.29 ps, pins over 310 ps 0
    Register and macro clock pins over 60 ps at SS: 0
    Misses left after swaps: 0

Sign-off
========

The first sign-off run stopped its rtl check with an error: the
configuration still named the taps' reset registers, which the array gates
of commit 4afe45a removed (``'u_tap_array.g_tap*.u_tap.rst_n' matches no
register of the RTL``). Commit 81a1086 drops the entry, and the whole run was
repeated. Its figures, and those of the project's own scripts in ``make
signoff``, are below against release 1.1 (route-13).

.. list-table:: Release 1.2 against release 1.1
   :header-rows: 1

   * - figure
     - route-15
     - route-13
   * - setup at SS, ``func`` and ``shift`` (ps)
     - +6.85 and +665.7
     - +28.7 and +658.5
   * - hold at FF, ``func`` and ``shift`` (ps)
     - +0.29 and +0.29
     - +1.22 and +1.22
   * - port register skew, ``func`` at SS (ps)
     - 21.4
     - 24.7
   * - clock pin slew at TT (ps)
     - 52.8
     - 46.7
   * - standard-cell area (um2)
     - 10,028.4
     - 10,020.3
   * - cells in the finished block, SLVT share
     - 71,062, 20.2%
     - 70,586, 19.8%
   * - static IR drop
     - 1.44% (10.1 mV)
     - 1.455% (10.2 mV)
   * - sign-off power, 16 channels with macros (mW)
     - 39.99
     - 41.34
   * - hold cells (``scripts/hold_buffers.tcl``)
     - 3,458
     - 2,854
   * - clk skew at SS (``make clock-arrival``, ps)
     - 92.8
     - 67.0

The worst setup path at SS runs from the sequencer's ``load_state`` to a tap
array select register. The worst hold path at FF is a scan hop from the
access data copy into the state RAM's write data register, at SS a scan hop
from a lane sum into the sequencer.

Power on extraction
===================

The power script of ``make signoff`` ran on the finished block with its own
extraction (``final.spef``)::

    workload   channels  power_mW   ratio  limit result
    workload         16   23.9132  1.0000      -      -
    four              4    7.1862  0.3005   0.35   PASS
    idle              0    1.5948  0.0667   0.15   PASS

That is 92.0%, 85.1% and 61.7% of release 1.1 on the same basis (25.99,
8.446 and 2.585 mW). The clock trunk above the gates takes 1.02 mW in every
workload against 1.59, and the tree below the gates at 16 channels 5.30 mW
against 6.48, because two array trees replace 88 tap branches. The by-unit
tables of both releases are in "Power of release 1.1 and release 1.2 on
extraction".

Hold cells and skew
===================

Both stay above release 1.1. By class the 3,458 hold cells are SRAM inputs
442 (322), functional from a flop 2,114 (1,749), from logic 96 (2), other
inputs 46 (45), scan hops 737 (717) and scan inputs 23 (19), with release
1.1's counts in brackets. The tree stage placed 2,496 and the route stage's
repair on global-route parasitics 962 (route-13: 2,307 and 547).

Following each hold cell from its launching register to the register it
delays shows where the functional ones sit. Four groups of plain register
copies, one flop into the next with no logic between, take 867 of them::

    tree  route  copy
     256     18  u_config_core.committed_weights -> u_config_core.epoch_weights
      86    149  u_config_core.epoch_weights -> u_config_core.ro_weights
     157    129  u_config_core.acc_wdata -> u_state_ram.write_data
      69      3  u_drain_buffer.drain_data -> u_totals_rmw.stage1_data
     ...
       3     73  u_tap_array.g_tap.u_tap.sum_i, sum_q -> u_drain_buffer.sum_words

Each copy's gate sits behind its source's in the tree: at FF the epoch
weights arrive at 238.0 to 251.8 ps against the committed weights' 238.1 to
243.6 ps, and the readout weights at 246.8 to 254.9 ps. With no logic on
these paths, a capture a few ps after the launch already needs a hold cell
at FF.

The skew grew from 61.7 ps at the tree stage to 92.8 ps on the finished
block. On placement estimates the tree stage saw the array's registers and
the drain buffer at 387 to 412 ps at SS; routed, they arrive at 359 to 382
ps, while the generator's secondary code registers moved from 387 to 414 ps
to up to 444 ps, the latest of the block, as in route-14. Their code gate
drives leaves whose sinks lie 37 to 60 um apart (split once at the tree
stage). So the tree is balanced on an estimate that is 28 ps pessimistic for
the deep array trees and up to 30 ps optimistic for long gated leaves, and
the same shift makes the capture side of the copies and of the array's sums
later than the tree stage saw, which is where the route stage's 962 hold
cells go.

Two tree-stage trials on route-15's placement ordered the configuration
copies. Run cts-c1 took the padding buffers off the copies' gates while a
copy arrived after its source at FF. Run cts-c2 did so only while the copy
stayed above the earliest register, and otherwise padded the source up to
the ceiling.

.. list-table:: Tree stage, route-15's placement
   :header-rows: 1

   * - run
     - padding change
     - hold cells
     - clk skew at SS (ps)
   * - route-15
     - none
     - 2,496
     - 61.7
   * - cts-c1
     - 4 off the copies' gates
     - 2,185
     - 75.4
   * - cts-c2
     - 3 off, 1 behind a source
     - 2,418
     - 63.1

Cts-c1 saved 311 cells and added 13.7 ps of skew, because the unpadded epoch
copy became the earliest branch at 356 ps. Cts-c2 kept the skew but saved
only 78, because the source could not go later without passing the latest
branch. Neither was taken into the flow. The fix that the analysis points
to is to balance the tree on global-route parasitics instead of placement
estimates. It has not been built.

Not run
=======

The router's DRC reports were not summarised by cell master for this run.
