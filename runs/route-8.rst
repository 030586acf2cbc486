==============================================================
Eighth pass: the release block, built from a clean checkout
==============================================================

Run route-7's build folder was lost before the swap stage of its patched
block had finished. This run builds the block again from a clean clone of
commit a8a1575 (RTL 6e679db; the flow of route-7 with the clock pin stage of
commit ca6d0bc and that stage's corrected report line) into an empty build
folder, with ``make build/flow/final.gds THREADS=11`` and then ``make signoff
THREADS=8``. Its figures are the release's.

Stages
======

Every stage up to the clock pin patch repeated route-7 exactly, as runs at a
fixed thread count do: the same cell count, the same extracted slack after
the route (setup -33.86 ps, hold -34.62 ps), the same ECO (468 instances
added, 912 nets changed; setup met and hold -7.15 ps in ``func`` and -11.24
ps in ``shift`` on its extraction) and the same patch (one pin moved,
``u_totals_ram_2.chip_enable$_SDFF_PN0_/CLK``, with one delay cell; setup
met, hold -7.10 ps in ``func`` and -3.84 ps in ``shift`` on its
extraction). The routes took longer than route-7's (4,224 s against 3,304 s
for the ECO's, for one).

.. list-table:: Stage times, ``build/flow/logs/times.txt``
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis (73,780 cells, Yosys's statistics)
     - 177
   * - floorplan, grid, scan flops
     - 25
   * - global placement with scan stitching
     - 658
   * - detailed placement
     - 79
   * - clock tree and its repair
     - 660
   * - global and detailed route
     - 4,563
   * - ECO repair, then its whole-block route
     - 398 and 4,224
   * - clock pin patch, then its whole-block route
     - 146 and 4,331
   * - threshold-voltage swaps
     - 718
   * - fill, checks and the finished database; GDS
     - 440; 22

The patch's corrected report line reads one register pin over 60 ps at SS
on the new extraction, ``u_totals_ram_0.chip_enable$_SDFF_PN0_/CLK`` at
61.3 ps, which the patch leaves as it is: sign-off's limit is 60 ps at TT,
where a clock pin reads 0.88 to 0.96 of its SS slew (run route-4).

Swaps and the finished block
============================

The swap stage (``build/flow/reports/eco_swap.txt``) made four swaps in two
rounds: two clock buffers of the trunk to SLVT for clock slew, and two scan
flops to RVT for hold::

    Before: func setup 8.88 ps, func hold -7.10 ps, shift hold -7.10 ps, pins over 310 ps 0
    After: func setup 8.84 ps, func hold 2.67 ps, shift hold 2.67 ps, pins over 310 ps 0

The finished database (``finish.txt``) has no antenna violation, both
supplies connected, 19,344 um2 of design area at 51% utilisation, setup met
and hold +2.67 ps on OpenROAD's extraction.

Hold cells, counted by ``scripts/hold_buffers.tcl`` on the finished block
(4,200 in all; 4,196 of them ``HB4xp67_ASAP7_75t_R``, three BUFx2 and one
BUFx4 under the same names):

.. list-table::
   :header-rows: 1

   * - kind
     - cells (chains)
   * - functional, from a flop
     - 2,540 (2,491)
   * - scan hop
     - 935 (907)
   * - SRAM input
     - 469 (469)
   * - functional, from logic
     - 191 (191)
   * - other input
     - 46 (45)
   * - scan input
     - 19 (17)

Sign-off
========

``make signoff THREADS=8`` ran the whole sign-off run (``signoff run
signoff/kirkbean_corr.toml -j 8 --out build/signoff/full --record``; its
last check ended 2,217 s in), then the project's own scripts::

    SIGNOFF OPEN kirkbean_corr (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every check passed except mutants, which is open under its pending row: 24
of 30 caught in the all-modules draw, with the six survivors that the row
names, and 17 of 20 in the control logic. The lock check was not applicable
because the clone lies outside the folder that holds the locked limits; the
project's copy of them was compared with the locked one by ``rsync`` before
the run and was the same. ``rtl`` passed with the ``[[retimed]]`` list of
commit 99451ac (7 of 7 items), and clock pin slew passed with the patch.

.. list-table::
   :header-rows: 1

   * - check
     - route-7, first sign-off run
     - route-8
   * - setup, ``func`` at SS
     - +13.3 ps
     - +8.8 ps
   * - hold, ``func`` and ``shift`` at FF
     - +2.70 ps
     - +2.67 ps
   * - hold, ``func`` and ``shift`` at SS
     - not kept
     - +21.7 ps
   * - recovery, ``func`` at SS; removal, ``shift`` at FF
     - not kept
     - +229.8 ps; +48.3 ps
   * - clock pin slew at TT (at most 60 ps)
     - 75.8 ps, 1 of 12,442 pins over
     - 48.5 ps on ``u_totals_ram_0.chip_enable$_SDFF_PN0_/CLK``, 0 of
       12,442 over
   * - port registers, ``clk`` at SS (at most 48.9 ps from the mean)
     - passed
     - 42.5 ps, 0 of 272 over
   * - signal slew (at most 320 ps)
     - none over
     - none over; worst 269.6 ps at SS
   * - RTL equivalence (``rtl``)
     - failed, 11,017 registers differ
     - passed, 7 of 7 items
   * - static IR drop, VDD and VSS
     - 1.427%
     - 1.427% (9.99 mV) and 1.408% (9.85 mV)
   * - power, whole block at TT, workload run
     - 42.71 mW
     - 42.71 mW
   * - standard-cell area; wire length
     - 11,731.6 um2; 640,140 um
     - 11,732 um2; 640,080 um
   * - cells synthesised (sign-off's count)
     - 73,774
     - 73,774
   * - mutants, all modules and control logic
     - 25 of 30 and 17 of 20
     - 24 of 30 and 17 of 20

DRC (258 rules), LVS, routing (0 of 80,817 nets open, 0 violations, nothing
above M7), grid, placement, equivalence, gate-level simulation (24 items),
the bench (137-cycle burst, 10-cycle switch), coverage, crossings (9
entries), constraints, exceptions, corners, parasitics, macros, power, IR,
clocks, electrical and the goals (die 38,602 um2 of at most 38,700) pass.

Route-7's first run counted mutant 0 (tap 14's clock gate held open) as
caught, and this run, like CI on the same commit, counts it as a survivor;
which test caught it in route-7 was not kept. The pending row gives 24.

Worst paths
-----------

Setup, ``func`` at SS (``build/signoff/full/timing/func/SS/setup.rpt``;
clock tree buffers left out), the rotator's first-accumulate flag through
its fan-out buffers into tap 31's adder::

    Startpoint: u_rotator.accumulate_first$_SDFF_PN0_
    Endpoint: u_tap_array.g_tap[31].u_tap.sum_i[16]$_DFF_P_
         0.4107 ^ u_rotator.accumulate_first$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
         0.4916 v u_rotator.accumulate_first$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
         0.9433 v place7127/Y (BUFx10_ASAP7_75t_SL)         fanout 53
         1.0763 ^ _073555_/Y (MAJx2_ASAP7_75t_SL)
         1.3109 ^ u_tap_array.g_tap[31].u_tap.sum_i[16]$_DFF_P_/D   data arrival time
         1.3722 ^ u_tap_array.g_tap[31].u_tap.sum_i[16]$_DFF_P_/CLK (behind tap 31's gate)
         1.3198   data required time
         0.0088   slack (MET)

Hold, ``func`` and ``shift`` at FF (``func/FF/hold.rpt``), the readout's
drop total into the status copy in the configuration core, the path whose
launching flop the swap stage made RVT::

    Startpoint: u_readout.drop_total[11]$_SDFFE_PN0P_
    Endpoint: u_config_core.status_drop_total[11]$_DFF_P_
         0.2218 ^ u_readout.drop_total[11]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_R)
         0.2750 ^ u_readout.drop_total[11]$_SDFFE_PN0P_/QN
         0.2964 v u_config_core.status_drop_total[11]$_DFF_P_/D   data arrival time
         0.2937   data required time
         0.0027   slack (MET)

Hold at SS, both modes: +21.7 ps from ``u_readout.overrun_total[8]`` into
a scan input of tap 14. Removal, ``shift`` at FF: +48.3 ps at the ring
reset synchroniser.

The project's own scripts
-------------------------

``make signoff`` then ran the project's own scripts on the finished block;
the whole target took 3,164 s and exited 0 (the sign-off run's OPEN verdict
exits 0).

.. list-table::
   :header-rows: 1

   * - script
     - route-7 (first sign-off run)
     - route-8
   * - scan shift simulation, 17 chains (724, 725 and 844 flops)
     - pass
     - pass, 12,438 of 12,438 scan flops on chains
   * - four-state reset check (RTL)
     - pass
     - pass
   * - power script, idle
     - 8.29% (2.343 mW)
     - 8.29% (2.342 mW), 1.50 mW of it in the clock tree
   * - power script, four channels
     - 31.24% (8.829 mW)
     - 31.24% (8.828 mW)
   * - power script, 16 channels
     - not kept
     - 28.26 mW
   * - floorplan, layer and scan check
     - pass, SLVT 9.6%
     - pass, SLVT 9.6% (7,739 of 80,996 cells), 51.4% placed
   * - clock arrival over every register and macro clock pin, SS
     - ran
     - 373.3 to 475.2 ps, mean 423.2, skew 101.9 ps; macros 401.3 to 413.5

Views and the release run
=========================

``make views`` (470 s) wrote the views into ``build/views`` and ``make
check-views`` (97 s) read them back: 49 items passed, 0 failures. The
abstract's signal pins, M9 supply pins and open M7 stripes have the same
coordinates as route-4's. Against the block's derated timing the models are
optimistic by 25 to 36 ps (setup), 23 to 27 ps (hold) and 29 to 39 ps (clock
to output at 10 fF) at SS, and by 15 to 22, 14 to 17 and 17 to 21 ps at FF;
without derates they agree to 0.01 ps on setup and hold and to 0.84 ps on
clock to output. The Liberty models give ``clk`` a clock tree path of 341.2
to 455.7 ps at SS and 213.1 to 284.8 ps at FF (rising edge).

The release run followed, ``signoff run signoff/kirkbean_corr.toml --release
-j 6 --out build/signoff/release``, beside the rest of ``make signoff``. It
took 2,254 s and ended::

    SIGNOFF FAIL kirkbean_corr (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults

A release run allows nothing open, so the mutants row fails it; every other
check passed, and ``record`` compared the figures of ``runs/signoff.csv``
(18 items). Release 1.0 goes out with the mutants miss.

Not done in this pass
=====================

- Mutants stay at 24 of 30.
- The views have not been read by a tool of the chip.

