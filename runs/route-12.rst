=====================================================================
Twelfth pass: hold misses slowed by threshold voltage at the tree stage
=====================================================================

This run builds commit 39b4ab7 (the flow of commit fbaa951, RTL 6e679db)
from a clean clone into an empty build folder with ``make
build/flow/final.gds THREADS=11``. It was stopped in the wire ECO, before
that stage's whole-block route, and has no finished block and no sign-off
run. Its global placement and part of its tree stage ran beside a CI run of
the same commit.

What changed since route-10
===========================

Ahead of its hold repair, the tree stage frees the test controls and runs
three passes that slow one data-path cell of each hold miss at FF by one
threshold-voltage flavour, where the cell's setup slack keeps 10 ps; these
passes do not check slew. The procedures are in ``flow/vt_swaps.tcl``,
which the swap stage shares.

Stages
======

The tree stage gave the same figures as trial hold-t1 (record "Tenth pass:
the clock pin split without a gap")::

    Instances added by setup repair 11, by hold repair 1340
    Hold misses at FF in func with the test controls free 2004, cells slowed by a flavour ahead of hold repair 4800, misses left 1559

with skew 57.2 ps at SS and 46.0 ps at FF on placement estimates. The route
stage's repair on global-route parasitics added 394 cells for slew and setup
and 715 hold cells and left setup met and hold at +5.02 ps. Before the wire
ECO the block held 2,055 hold cells (``scripts/hold_buffers.tcl`` on
``eco_swap.odb``: SRAM input 377, functional from a flop 841, from logic
177, other input 45, scan hop 595, scan input 20), under the target of
2,100.

The detailed route ended with no violation, but took 99 minutes (route-10's
whole route stage took 70): its first pass left 23,926 violations. On the
route stage's extraction, setup was +30.40 ps and hold -6.08 ps, and 26
scan enable pins were over the swap stage's 310 ps slew target. The swap
stage left::

    After: func setup 30.40 ps, func hold -3.30 ps, shift hold -3.30 ps, pins over 310 ps 25
    Register and macro clock pins over 60 ps at SS: 0
    Misses left after swaps: 30

The slowest pins, up to 336.5 ps against Liberty's 320, are 70 scan enable
pins on one net (``net9716``) across the sequencer, the totals pipeline,
the tap array, the configuration and the drain buffer, driven by a BUFx24
(``wire9734``) that the swaps had already taken to SLVT: the wire, not the
driver, sets the slew. That driver was inserted by the route stage's
repair in RVT. The five hold misses left were scan hops whose
launching flops had no slower flavour left.

So the wire ECO ran. Its repair split 18 scan enable nets and one clock
leaf and, with its 10 ps hold margin on the extraction, inserted 839 hold
cells, which would have made about 2,894 in the block (route-10: 2,854),
and it was about to route the whole block again. The run was stopped there,
and commit 2bdbf13 reverts the change.

.. list-table:: Stage times, ``build/flow/logs/times.txt`` (route-10 in brackets)
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis
     - 92 (68)
   * - floorplan, grid, scan flops
     - 33 (27)
   * - global placement with scan stitching (beside CI)
     - 617 (425)
   * - detailed placement
     - 105 (80)
   * - clock tree, threshold-voltage slowing and repair
     - 1,283 (797)
   * - global route, repair, detailed route
     - 7,268 (4,172)
   * - threshold-voltage swaps
     - 1,071 (699)
   * - total to the wire ECO
     - 10,469, 2 h 54 min

What it shows
=============

Slowing cells at the tree stage takes about 970 hold cells out of the tree
stage and puts about 170 back at the route stage, so it can meet the
target of 2,100 only if the routed block needs no wire ECO. Why the scan
enable net came out over the limit here and not in route-10 was not
isolated: its driver was placed by the route stage's slew repair, which
judges on global-route parasitics with a 25% margin, and we did not
compare this net with route-10's, whose build folder was not kept. A next
attempt would check slew in the tree-stage passes and split scan enable
nets by their estimated slew before the route; neither has been built.
