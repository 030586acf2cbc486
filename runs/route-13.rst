=========================================================
Thirteenth pass: release 1.1, built from a clean checkout
=========================================================

This run builds release 1.1 from a clean clone of commit 2bdbf13 (RTL
6e679db, the flow of run route-10) into an empty build folder with ``make
build/flow/final.gds THREADS=11``. On the finished block it then ran ``make
signoff THREADS=6``, ``make views THREADS=2``, ``make check-views`` and
``signoff run signoff/kirkbean_corr.toml --release -j 6 --out
build/signoff/release``. Before the sign-off runs the clone was moved on to
commit 2dd7435, which changes only documents, run records and the wording of
the pending list, so no stage was rebuilt.

The block is the same as route-10's. Synthesis and placement repeat route-12
byte for byte, and every figure that route-10 recorded came out again, down to
the worst paths and the hold cells by class.

Stages
======

The first route stage was ended by a stop of the machine after more than 100
minutes in detailed route. ``make`` then restarted from the tree stage's
database, which it found up to date, and the second attempt ran alone on the
machine. Its global route ended without overflow, and the repair on
global-route parasitics added 386 cells for slew and setup and 547 hold
cells, as in route-10. The detailed route went from 23,729 violations after
the first pass to none after the seventh, in 99 min 20 s at about 29 GB. On
the route stage's extraction setup was met and hold missed by up to 5.81 ps;
the swap stage met both, and the wire ECO did not run::

    Before: func setup 35.31 ps, func hold -5.81 ps, shift hold -5.81 ps, pins over 310 ps 0
    After: func setup 28.68 ps, func hold 1.22 ps, shift hold 1.22 ps, pins over 310 ps 0
    No wire ECO: the swap stage left no miss

.. list-table:: Stage times, ``build/flow/logs/times.txt``, 11 threads (route-10 in brackets)
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis
     - 78 (68)
   * - floorplan, grid, scan flops
     - 32 (27)
   * - global placement with scan stitching (beside CI)
     - 559 (425)
   * - detailed placement
     - 102 (80)
   * - clock tree and its repair (partly beside CI)
     - 1,039 (797)
   * - global route, repair, detailed route (second attempt, alone)
     - 7,069 (4,172)
   * - threshold-voltage swaps
     - 1,063 (699)
   * - wire ECO
     - not run (not run)
   * - fill, checks and the finished database; GDS
     - 382; 21 (247; 14)
   * - total
     - 10,345, 2 h 52 min (6,529, 1 h 49 min)

The total leaves out the first, unfinished route stage. The same netlist and
placement took 58% longer than in route-10 on the machine of that run, mostly
in detailed route, so the 3-hour aim holds here with 8 minutes to spare.

Sign-off
========

``make signoff`` gave SIGNOFF OPEN: 26 checks passed and mutants stayed open
on its pending row (24 of 30 caught, 26 needed; 17 of 20 in control logic).
The target was started with ``make -n`` by mistake. Because its recipe calls
``make``, the sign-off run and the floorplan check ran, but the four sub-make
steps were only printed. They were then run with the same targets: ``make
scan-sim NETLIST_DB=build/flow/final.odb SCAN_SIM=build/scan_sim_final``,
``make xcheck``, ``make power NETLIST=build/flow/final.odb
POWER=build/power_final`` and ``make clock-arrival``. All of them passed.

The lock check reported n/a in this clone ("there is no ../shared/lock, so
nothing was compared"), because the locked limits' source is not beside a
clone under ``/var/cache``. In the working checkout ``signoff run
signoff/kirkbean_corr.toml --only lock`` passed 3 of 3 items against the same
committed copy.

The release run gave SIGNOFF FAIL, on mutants alone: 27 checks passed, and
lock, frozen, antenna, rebuilt, levels and faults were not applicable. It took
2,895 s at 6 jobs, beside the sign-off run and the views.

.. list-table:: Sign-off figures (route-10 gave the same figures)
   :header-rows: 1

   * - figure
     - route-13
   * - setup slack, ``func`` at SS, TT, FF
     - +28.7, +127.7, +184.9 ps
   * - setup slack, ``shift`` at SS
     - +658.5 ps (a bounded crossing into ``ring_clk``)
   * - hold slack, both modes, at SS, TT, FF
     - +3.27, +5.09, +1.22 ps
   * - recovery at SS; removal in ``shift`` at FF
     - +367.7 ps; +13.6 ps
   * - signal slew, worst pin
     - 308 ps at SS (limit 320), 284.4 ps at FF
   * - clock pin slew at TT
     - 46.7 ps, none over 60
   * - clock skew of ``clk``; port register skew at SS
     - 67.0 ps; 24.7 ps in ``func`` (33.7 ps in ``shift``), limit 48.9
   * - cell area; die
     - 10,020.3 um2; 221.508 x 158.22 um, 35,047.0 um2 (51.7%)
   * - cells synthesised; in the finished block
     - 63,606; 70,586
   * - wire length; vias
     - 561,854 um; 753,771
   * - power at TT with macros
     - 41.34 mW (leakage 0.918 mW)
   * - static IR drop
     - 1.455% on VDD (10.2 mV), 1.437% on VSS
   * - DRC; LVS; routing
     - 0 violations (41,521 markers in 18 rules that stock blocks break too, not judged); 7 of 7 items; 0 opens, shorts or router violations
   * - line and branch coverage; burst; switch
     - 97.67%, 97.70%; 137 cycles; 10 cycles

Worst paths
===========

Setup at SS in ``func`` (+28.7 ps) is the stream's back-pressure: the
``axis_tready`` input, 490 ps after the reference clock pin, through an OR and
a NOR to a BUFx10 and a BUFx16f (fanout 66 and 80) that carry the load
signal to the skid buffer's data registers.
Its last lines (fanout, load in fF, slew, delay and arrival in ns)::

    66   42.5333    0.0691    0.0521    1.0656 ^ place7891/Y (BUFx10_ASAP7_75t_L)
    80   50.1984    0.0628    0.0879    1.1535 ^ load_slew12254/Y (BUFx16f_ASAP7_75t_R)
     1    0.6653    0.0608    0.0783    1.2318 v _214319_/Y (NAND2xp33_ASAP7_75t_R)
     1    0.5918    0.0490    0.0269    1.2588 ^ _214320_/Y (OAI21xp5_ASAP7_75t_R)
                    0.0490    0.0000    1.2588 ^ u_stream_out.skid_data[116]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                        0.0287   slack (MET)

In ``shift`` at SS the tightest setup figure is the bounded crossing from
``u_sequencer.acc_rdata[44]`` to ``u_config_shadow.access_data[44]``
(+658.5 ps against its 977.5 ps bound); the worst path inside one clock is on
``ring_clk``, from ``ring_node_id[0]`` to ``u_ring_node.frame_match``
(+4,884.5 ps).

Hold at FF is the same path in both modes (+1.22 ps), a scan hop from
``u_tap_array.g_tap[26].u_tap.sum_q[19]`` to the scan input of
``u_totals_rmw.stage5_sum[110]``, a flop output straight into the next
flop's SI pin with no cell between::

    0.0123    0.0009    0.2176 ^ u_tap_array.g_tap[26].u_tap.sum_q[19]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    0.0336    0.0457    0.2634 v u_tap_array.g_tap[26].u_tap.sum_q[19]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    0.0340    0.0019    0.2653 v u_totals_rmw.stage5_sum[110]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
    0.0104    0.0006    0.2590 ^ u_totals_rmw.stage5_sum[110]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
              0.0080    0.2670   clock uncertainty
             -0.0075    0.2595   clock reconvergence pessimism
              0.0046    0.2641   library hold time
                        0.0012   slack (MET)

The capture clock arrives 41 ps after the launch clock here, because the
totals pipeline's gated branch is deeper than the tap's.

Project scripts
===============

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - scan shift simulation (307 s)
     - 17 chains traced and shifted, 12,438 scan flops, every pattern back after its length
   * - four-state reset check (Icarus)
     - XCHECK PASS, no control output unknown after reset
   * - power script (822 s)
     - 16 channels 24.51 mW; four channels 7.83 mW, 31.95%; idle 2.26 mW, 9.22%
   * - floorplan check
     - 0 failures; SLVT 19.8% (13,994 of 70,586 cells)
   * - clock arrival
     - ``clk`` at SS 359.4, 391.3, 426.4 ps (skew 67.0), at FF 212.7, 235.2, 258.2 ps
   * - hold cells (``scripts/hold_buffers.tcl``)
     - 2,854, all HB4xp67 in RVT

.. list-table:: Hold cells by class
   :header-rows: 1

   * - class
     - cells
     - chains
   * - functional, from a flop
     - 1,749
     - 1,629
   * - scan hop
     - 717
     - 714
   * - SRAM input
     - 322
     - 322
   * - other input
     - 45
     - 44
   * - scan input
     - 19
     - 16
   * - functional, from logic
     - 2
     - 2
   * - total
     - 2,854
     - 2,727

Views
=====

``make views`` wrote the twelve views in 2,436 s at 2 threads, beside the two
sign-off runs. ``make check-views`` passed all 76 items in 128 s. The LEF is
221.508 x 158.22 um with 255 pins (132 east and 11 west on M4, 74 north and 36
south on M5) and eight M9 straps per rail; its M7 obstructions leave the seven
stripes open, 33.3% of the width. Against the block's derated timing the
models' margins are 0.00 ps on setup and hold and +0.02 to +0.07 ps on late
clock to output at every corner, the same as run views-derate. The clock pins
carry clock tree paths of 325.4 to 406.2 ps at SS and 200.0 to 252.0 ps at FF
for ``clk`` (rising).

Against release 1.0
===================

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (route-13, 2bdbf13)
     - release 1.0 (route-8, a8a1575)
   * - standard-cell area (sign-off)
     - 10,020.3 um2
     - 11,731.7 um2
   * - hold cells
     - 2,854
     - 4,200
   * - die
     - 221.508 x 158.22 um, 35,047.0 um2
     - 232.47 x 166.05 um, 38,601.6 um2
   * - cells synthesised; in the finished block
     - 63,606; 70,586
     - 73,774; 80,996
   * - setup at SS; hold at FF
     - +28.7 ps; +1.22 ps
     - +8.8 ps; +2.67 ps
   * - clock skew of ``clk``
     - 67.0 ps
     - 101.9 ps
   * - power at TT with macros; idle; four channels
     - 41.34 mW; 9.22%; 31.95%
     - 42.71 mW; 8.3%; 31.2%
   * - SLVT share; IR drop
     - 19.8%; 1.455%
     - 9.6%; 1.43%
   * - build at 11 threads
     - 2 h 52 min, one detailed route
     - 4 h 34 min, three routes
   * - models against derated timing (``make check-views``)
     - 76 items pass, margins 0.00 to +0.07 ps
     - optimistic by 25 to 36 ps on setup at SS, fails
   * - release run
     - SIGNOFF FAIL, mutants alone
     - SIGNOFF FAIL, mutants alone

What failed or went unchecked
=============================

* Mutants: 24 of 30 caught, against 26 (pending row, unchanged).
* Hold cells: 2,854 against the release's target of 2,100 (pending row).
* The first route stage was lost to a stop; the recorded stage time is the
  second attempt's.
* The own scripts of ``make signoff`` were run one by one after it, as said
  above, not by the target itself.
* The lock comparison ran in the working checkout, not in this clone.
