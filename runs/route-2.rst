=====================================================
Second pass: grid at the edges, scan by leaf, the ECO
=====================================================

The whole flow was run again from synthesis (RTL commit 297a287, the frozen
RTL) with the fixes that the first whole sign-off run (record "Clock tree and
global routing, first pass") called for. Placement and the clock tree ran at 8
threads, routing at 12, the ECO at 12 and 14. Timing in the flow is read at SS for setup and FF for
hold, with 5% derates.

Power grid
==========

The first sign-off run measured 5.1% static drop, worst at the sample RAM. An
own static estimate on the placed block (OpenROAD's ``analyze_power_grid``,
fed over the M9 pins, a flat activity of 0.2 and the specification's macro
powers; 48 to 49 mW at TT) gave 5.7% on the same grid, worst at the sample RAM
and along the west edge. The grid had no M7 strap west of x = 32 um or east of
x = 200 um, because the M7 straps sat only in the inner gaps of the M7
reservation, so those strips were fed through the M6 straps alone. The same
estimate with the grid rebuilt on the placed block:

.. list-table::
   :header-rows: 1

   * - grid
     - worst drop
     - mean drop
   * - first pass
     - 40.0 mV (5.7%)
     - 5.9 mV
   * - M7 and M9 straps in the outer gaps
     - 13.4 mV at the sample RAM (32.8 mV at an unbuffered clock gate)
     - 4.1 mV
   * - and M6 straps 0.416 um wide
     - 12.8 mV
     - 3.7 mV
   * - and M5 straps 0.216 um wide
     - 10.8 mV (1.5%)
     - 3.4 mV

The clock-gate hot spot is a placement-time artefact: before the tree the gate
of the drain buffer drives all of its registers. The last grid went into the
flow (commit 2300f74).

Scan chains by clock leaf
=========================

The first pass needed 15,536 hold buffers. Counted on this pass's first
clock-tree trial, 1,739 of the hold buffers sat in single-load chains into the
SRAM inputs and 2,322 into scan inputs, and the trial before the reorder was
not counted. The chains are now stitched again after the tree: each strip takes
the flops of one leaf net in one run (2,206 runs in 12,442 flops), so a shift
hop needs hold delay only where it passes from one leaf net to the next. The
scan shift simulation passed on the clock-tree netlist (all 17 chains, 145 s).

Clock tree (``build/flow/reports/cts.txt``)::

    clock drivers upsized for slew 39, nets split 14; nets still over 70 ps at SS: 0
    Instances added by setup repair 1, by hold repair 8284
    clk      ss registers 11596   413.2  454.0  483.1  skew  69.9  macros 7   442.9  464.6
    clk      ff registers 11596   244.4  273.9  300.8  skew  56.4  macros 7   263.8  282.9
    ring_clk ss registers   846   209.0  226.2  239.2  skew  30.1
    wns max 0.00
    worst slack min 12.98

Hold buffers fell from 15,536 to 8,284, and hold is met with its 15 ps margin
(the first pass stopped at -29 ps, with the repair's default buffer limit of
20% of the instances reached). The clock slew step is new: the first sign-off
run found 50 clock pins over 60 ps at TT.

Global routing::

    M2  45.77%   M3  40.40%   M4  21.96%   M5  12.42%   M6  15.28%   M7  4.62%
    no overflow; 819,071 um

Routing
=======

Global routing took 1 min 48 s with no overflow. Repair at global route met
setup again (-34.5 ps before it) and left hold at -113.7 ps. Detailed routing
at 12 threads took 58.5 min in all (first iteration 18.7 min with 3,005
violations, against 24,046 and 2 h 17 min in the first pass) and ended with
0 violations. On OpenROAD's extraction (``build/flow/reports/route.txt``)::

    Detailed route: 0 violations
    wns max 0.00
    tns max 0.00
    worst slack min -101.52
    tns min -3104.94

The worst hold paths all end at the state RAM's read-data registers, whose
clock arrives at 407 ps at FF against a register mean of 274 ps after the
tree. The tree builder put the first buffer below the state RAM's capture
gate at x = 29 um, west of the gate, while its seven leaf buffers sit at
x = 85 to 105 um east of the macro; the long wire between them gave 51 ps in
the tree's own estimate and 133 ps once routed. Those misses are left to the
ECO. The tree is not rebuilt in this pass.

ECO
===

The ECO stage extracts the routed block with OpenROAD's extractor, repairs
slew and capacitance (99 nets, 93 buffers), setup at SS (none to repair) and
hold at FF, in func with the test controls free and then in shift, and
legalises only the new and resized cells::

    Found 521 endpoints with hold violations.          (func, test controls free)
    final |  0 |  740 | 0 | +0.3% | -106.684 | -4493.405 | u_replica_gen.chip_count[2]$_DFFE_PP_/SI
    Found 155 endpoints with hold violations.          (shift)
    final |  0 |   11 | 0 | +0.0% |   10.000 |     0.000
    ECO: 844 instances added

The func pass stops on paths from the scan inputs, which it cannot mend in
func because their 4.5 ns input budget misses func's setup. The shift pass
met its margin only because it did not see those paths at all: the shift
constraints were read on top of func's, which hold scan_in at 0 (see
Sign-off below). Sign-off's func also times the scan hops, and the one left
at -3.6 ps is such a hop.

Routing only the 1,411 changed nets, with the other wires kept, crashed the
detailed router twice with signal 11 a few minutes in: once in the repair
session, which held 40 GB with both corners' parasitics loaded, and once in
a session of its own that held 37 GB. The database before the route had
every instance placed and no net with fewer than two pins. The stage now
takes off every signal wire and routes the whole block again from the
incremental global route, as the route stage does. That route took 45 min at
14 threads (25,143 violations after the first iteration, 0 after the
seventh stubborn-tile iteration). On OpenROAD's extraction of the result
(``build/flow/reports/eco.txt``)::

    After the ECO, extracted (func)
    wns max 0.00
    tns max 0.00
    worst slack min -3.60
    tns min -3.60

The shift figures in the same report came from the shift constraints read on
top of func's, whose bound from rst_n to the reset synchronisers is then
still in force; they are not used here (see below).

Sign-off
========

``make finish`` added fill and wrote the database, DEF and GDS. The whole
sign-off run (``signoff run signoff/kirkbean_corr.toml -j 10 --record``,
flow scripts of commit fc64f20, 1,546 s) ended::

    SIGNOFF FAIL kirkbean_corr (not signed off): 24 passed; failed: slack, clocks, electrical; open: mutants
    setup_slack_ns=0.021474 hold_slack_ns=-0.11041 power_mw=43.922

.. list-table::
   :header-rows: 1

   * - check
     - first pass (route-1)
     - this pass
   * - crossings
     - 1,006 crossings unlisted
     - pass, 9 entries
   * - ir
     - 5.1%
     - pass, 1.43% (10.0 mV)
   * - setup, worst
     - +15.9 ps
     - +21.5 ps (func, SS)
   * - hold, func
     - -45 ps at FF, 371 endpoints
     - -3.6 ps at FF, 1 endpoint
   * - hold, shift
     - -100 ps from scan_in[6]
     - -110 ps at SS, 16 endpoints, from the scan inputs
   * - removal, shift
     - -56 ps at rst_n
     - -15 ps at SS, 4 endpoints (rst_n, ring_rst_n)
   * - clock pin slew at TT
     - 50 pins over 60 ps, worst 100 ps
     - 88 pins over, worst 141 ps
   * - signal slew
     - 65 pins, worst 383 ps; 39 unbuffered ports
     - 65 pins at SS, worst 449 ps, all on scan enable nets; every port buffered
   * - record
     - no row
     - 16 figures written to runs/signoff.csv

Equivalence, RTL match, structure, gate-level simulation, DRC, LVS, routing,
grid, placement, macros, power (43.9 mW), constraints, exceptions, goals and
coverage pass. The mutants check stays open at 24 of 30.

Three of the misses come from the flow, and all three are fixed in it after
this block was built (commits 8737420, a171457 and 871bfe1), not yet in a
routed block:

- The flow's shift hold repair read the shift constraints on top of func's,
  so func's bound from the raw resets to the reset synchronisers hid their
  removal check. Once it is taken off, the same check on this block reads
  -57 ps at u_reset_sync_core.stage2 RESETN in a scratch session with
  placement parasitics.
- repair_design in the route stage and the ECO ran with scan_en held at 0,
  and it leaves constant nets alone, so the scan enable nets kept their slew.
- The hold misses on the scan inputs' first hops came from the same reading
  of the constraints: the shift constraints read on top of func's kept func's case analysis of 0 on
  scan_in, so the shift repair saw no path from the scan inputs (scan_in[8]
  to u_replica_gen.chip_count[2] SI shows no path that way and -147 ps with
  scan_in free, on this block's own extraction). The func pass, where they
  are free, cannot repair them, because their 4.5 ns input budget misses
  func's setup. Fixed in the flow by commit 871bfe1.

The clock slew misses are not fixed. The worst pin (141 ps at TT,
u_totals_ram_0.read_data[112]) sits on a leaf net of the bank's capture
clock whose buffer the tree builder placed at x = 140 um, west of bank 0,
while its ten registers are at x = 161 to 163 um in the channel east of it,
so the leaf wire crosses the macro. The state RAM's capture branch has the
same fault. The tree stage's 70 ps target at SS, judged on placement
estimates, did not see it. Commit 672eb74 moves every tree buffer that is
more than 15 um from the centre of its sinks to that centre; on a run of the
tree stage alone on this pass's placement it moved 117 buffers, put both
faulty buffers beside their sinks, and cut the hold buffers to 7,450, while
clk register skew rose from 69.9 to 85.6 ps at SS. That tree has not been
routed.

Own scripts on the finished block
=================================

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - scan shift simulation, all 17 chains
     - pass (161 s); the chain trace first stopped at hold-buffer chains
       longer than 8 and was raised to 64
   * - four-state reset check of the RTL
     - pass
   * - floorplan and layer check (45 items)
     - pass; SLVT 9,193 of 84,793 cells (10.8%), placed utilisation 51.9%,
       nothing above M7
   * - power at TT, idle / four / 16 channels
     - 3.95 / 10.10 / 28.57 mW; idle 13.8% (limit 15%), four channels 35.4%
       (limit 35%, missed)

The power figures are estimates with placement parasitics from gate-level
runs of the bench. Against run power-1 (placed block, no clock tree) the idle
share rose from 5.6% to 13.8%: 3.07 mW of the 3.95 mW idle power is now in
the clock tree, which includes 237 padding buffers ahead of clock gates.

Not run in this pass: the hand-off views were written (``make views`` steps,
run by hand on the finished block) but not read back by a tool of the chip.
