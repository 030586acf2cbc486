==============================================================
Tenth pass: the clock pin split without a gap
==============================================================

This run builds the block from a clean clone of commit dc711c9 (RTL
6e679db, the same as releases 1.0 and 1.1's earlier candidate) into an empty
build folder, with ``make build/flow/final.gds THREADS=11`` and then ``make
signoff THREADS=4``. Its build folder was not kept, so the layout picture,
``runs/signoff.csv`` and the timing reports of this run are not in the
repository; the figures below were read from its reports while they
existed. Part of its route stage ran beside trial hold-t1's tree stage, so
its stage times are longer than the machine alone would give.

What changed since route-9
==========================

Commit ee44350 moves the slowest clock pins of a leaf that has no gap of
more than 10 um between its sinks to a copy of the leaf's driver. That is
the only change to the flow; route-9's four sample writer registers
(``clknet_leaf_1_clk_regs``) were on such a leaf.

Stages
======

The tree stage moved 19 clock pins to a new leaf and placed 2,307 hold
cells. Global routing ended without overflow; the repair on global-route
parasitics added 386 cells for slew and setup and 547 hold cells. The one
detailed route ended with no violation. On the route stage's extraction
setup was met and hold missed by up to 5.81 ps; the swap stage then met
both and left no clock pin over 60 ps at SS::

    Before: setup 35.31 ps, hold -5.81 ps
    After: setup 28.68 ps, hold 1.22 ps
    Register and macro clock pins over 60 ps at SS: 0
    Misses left after swaps: 0

so the wire ECO did not run and the block was routed once.

.. list-table:: Stage times, ``build/flow/logs/times.txt`` (route-9 in brackets)
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis
     - 68 (44)
   * - floorplan, grid, scan flops
     - 27 (18)
   * - global placement with scan stitching
     - 425 (304)
   * - detailed placement
     - 80 (62)
   * - clock tree and its repair
     - 797 (622)
   * - global route, repair, detailed route
     - 4,172 (4,018)
   * - threshold-voltage swaps
     - 699 (721)
   * - wire ECO
     - not run (4,394)
   * - fill, checks and the finished database; GDS
     - 247; 14 (239; 11)
   * - total
     - about 6,529, 1 h 49 min (10,436, 2 h 54 min)

Sign-off
========

``make signoff THREADS=4`` ended SIGNOFF FAIL. The clocks check failed only
because the pending list still held the two clock pin slew rows of route-9,
and the tool fails a pending row under which nothing fails ("remove the
row"); its items all passed. Mutants stayed open on their row, 24 of 30
caught (80%): the tool counted mutant 0 (tap 14's clock gate held open) as a
survivor again, as in route-8. Every other check passed.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - route-10
     - route-9
   * - setup slack, ``func`` at SS, TT, FF
     - +28.7, +127.7, +184.9 ps
     - +13.66 ps at SS
   * - setup slack, ``shift`` at SS
     - +658.5 ps
     - n/a
   * - hold slack, both modes, at SS, TT and FF
     - +3.27, +5.09, +1.22 ps
     - +5.42, +4.19, +5.02 ps
   * - clock pin slew
     - 46.7 ps, none over 60
     - 61.3 ps at TT, 4 pins over
   * - clock skew of ``clk``; port register skew
     - 67.0 ps; 33.7 ps
     - 74.9 ps; 37.9 ps
   * - cell area, die
     - 10,020.3 um2, 35,047.0 um2 (51.7%)
     - 10,088.8 um2, 35,047.0 um2
   * - cells synthesised, placed
     - 63,606, 70,586
     - 63,606, 71,219
   * - wire length, vias
     - 561,854 um, 753,771
     - 562,255 um
   * - power at TT with macros
     - 41.34 mW (leakage 0.918 mW)
     - 41.33 mW
   * - static IR drop
     - 1.455% (10.19 mV)
     - 1.45% (10.18 mV)
   * - SLVT share
     - 19.8% (13,994 of 70,586)
     - 19.7%
   * - DRC; line and branch coverage; burst, switch
     - 0; 97.67%, 97.70%; 137, 10 cycles
     - same

The project's own scripts passed on the finished block: 17 chains trace and
shift (12,438 scan flops), the floorplan check with 0 failures, the power
script (four channels 7.83 mW, 31.95%; idle 2.26 mW, 9.22%) and the clock
arrival report (``clk`` at SS 359.4, 391.3, 426.4 ps, skew 67.0; at FF
212.7, 235.2, 258.2 ps, skew 45.5; macro clock pins 373.0 to 389.2 ps at SS
and 222.0 to 239.1 ps at FF; ring clock 170.5 to 194.3 ps at SS and 100.3 to
120.6 ps at FF).

Hold cells by class (``scripts/hold_buffers.tcl``), all HB4xp67 in RVT:

.. list-table::
   :header-rows: 1

   * - class
     - route-10
     - route-9
   * - functional, from a flop
     - 1,749
     - 2,114
   * - scan hop
     - 717
     - 951
   * - SRAM input
     - 322
     - 321
   * - other input
     - 45
     - 44
   * - scan input
     - 19
     - 20
   * - functional, from logic
     - 2
     - 9
   * - total
     - 2,854
     - 3,459

The tree stage placed 2,307 and the route stage 547; the swap stage adds
none. The target of 2,100 is missed by 754.

Trial hold-t1 and run route-11
==============================

Commit fbaa951 adds, ahead of the tree stage's hold repair, three passes
that slow one data-path cell of each hold miss by one threshold-voltage
flavour where its setup slack keeps 10 ps (procedures in
``flow/vt_swaps.tcl``, which the swap stage now shares). On this run's
placement (trial hold-t1), at the tree stage::

    Hold misses at FF before the swaps 2004, cells slowed 4800, misses left 1559

and hold repair then placed 1,340 cells instead of 2,307, with setup met
and the worst hold slack -7.28 ps at an SRAM data input after the stage.

Run route-11 built commit fbaa951 from a clean clone. Its route stage added
715 hold cells (route-10: 547), about 2,055 in all, but the machine ran out
of memory in the detailed route, which ran beside this run's sign-off
(about 29 and 18 GB), and the run stopped there with no result. The next
full build of fbaa951 is run route-12.
