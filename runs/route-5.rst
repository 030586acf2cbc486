=========================================================
Fifth pass: wire-bound slew split at the ECO
=========================================================

Run route-4 left two slew misses, and in both the wire set the edge, not
the driver. A clock leaf of totals bank 1's capture clock had eight
registers within 16 um of its driver and a ninth 28.5 um away past a 24.5 um
gap, which read 71.7 ps at TT against 20 to 26 ps on the others. A scan
enable net of 64 loads over 46 um read 343 ps at FF behind a repeater that
the ECO's slew repair had put in front of all of them. This pass cuts such
wires short at the ECO: the pins past the wire move to a copy of their
driver, with the same inputs, placed at their centre (``flow/eco_split.tcl``).

The ECO and every stage after it ran again on route-4's routed block (RTL
commit 297a287), in a clean clone of commit 2f47388, by ``make signoff
THREADS=11``. The stages up to routing were taken over from route-4's build;
their inputs have not changed, and their stamps matched. Later commits
changed only comments in the ECO's scripts (5f94c9b and the one after this
record), which ``make`` would take as a reason to run the ECO again, since a
stage's stamp hashes its scripts.

What changed in the flow
========================

- ECO, scan enable nets (commits 8764a28, 2f47388). A net held by the test
  controls (its driver is constant while they are held, as in the scan
  enable tree) with more than 16 loads, driven by a buffer or inverter and
  with a pin over 240 ps on the routed extraction, gives its far half of
  loads to a copy of its driver. Liberty's limit is 320 ps. In route-4, scan
  enable nets that the ECO left alone read up to 13% more at sign-off, after
  the ECO's whole-block route, than on the route stage's extraction
  (``net6087``: 251.9 ps against 285.8 ps at TT), and the net that it changed
  14% more, so the target is 75% of the limit. No timing path of either mode runs
  through these nets. On route-4's routed block this split 23 nets.
- ECO, clock pins (commits 8764a28, 0a139f2). A register or macro clock pin
  over 52 ps at SS moves, with the other sinks past the widest gap of its
  net, to a copy of the driver when the gap is over 10 um and no buffer or
  clock gate is among them. Sign-off holds clock pins to 60 ps at TT, and in
  route-4 a pin read 0.88 to 0.96 times its SS slew at TT. A net without
  tree pins whose driver is already a BUFx24 has its far half moved instead.
  On route-4's routed block this split 2 nets: the totals bank 1 leaf (one
  register) and a leaf of the register tree with two totals bank clock pins
  at 60.6 and 65.8 ps (four of eight sinks moved).
- ECO, hold (commit 2f47388). The hold pass keeps 30 ps of setup slack on
  every path that it delays, since the whole-block route after it took
  setup from 0 to -25 ps in route-4, behind one of its delay cells.

Two trials
==========

The first two versions of the splits ran the ECO and its route on
route-4's routed block and were stopped there, on the ECO's own extraction.

.. list-table::
   :header-rows: 1

   * - ECO
     - route-4
     - trial 1 (8764a28)
     - trial 2 (0a139f2)
   * - clock nets split, signal nets split
     - (none), (none)
     - 12, 43
     - 2, 43
   * - func hold endpoints before the hold pass, cells added
     - 192, 165
     - 280, 270
     - 219, 165
   * - instances added
     - 412
     - 555
     - 442
   * - setup after its route, SS
     - -25.10 ps
     - -102.22 ps (TNS -789.6)
     - -109.07 ps (TNS -3,171.8)
   * - hold after its route, FF
     - -6.53 ps
     - -53.61 ps (TNS -2,159.7)
     - -4.62 ps
   * - signal pins over 320 ps
     - 49 (one scan enable net)
     - 1 (334 ps, functional)
     - 5 (up to 466 ps)

Trial 1 also split clock nets whose far half held buffers and clock gates,
one of them a gate's padding chain. Once routed, the sequencer's access
clock reached its leaves 48 ps later at FF than in route-4 (274.6 to
322.8 ps at ``u_sequencer.acc_rdata[221]``) and the replica generator's
state clock 25 ps later, while the ECO's hold pass, which sees no wire on a
new net, had judged them on time: all 183 hold misses captured on those two
clocks' leaves. From then on only register and macro clock pins move.

Trial 2 still split 20 functional nets. The hold pass then found 219
endpoints, and after the route setup missed by 109 ps from
``u_sequencer.step[1]`` through a new delay cell (123 ps at SS) to the state
RAM's clock gate; a delay cell's net that fed a split copy's input read
465 ps. From then on only nets held by the test controls are split, and the
hold pass keeps a setup margin. Both trials' scan enable nets came out
under the limit.

ECO
===

On route-4's routed block (commit 2f47388) the ECO split the two clock nets
and 23 scan enable nets, repaired 220 slew misses with its 20% margin (233
buffers in 206 nets, 23 cells resized), found no setup miss, and added 165
delay cells for 192 func hold endpoints and 5 for 5 in shift: 429 instances
added, 840 nets changed, 447 s. Its whole-block route took 3,635 s with its
extraction (0 violations) and left, on that extraction
(``build/flow/reports/eco.txt``)::

    After the ECO, extracted (func)
    wns max -33.18
    tns max -118.75
    worst slack min -9.49
    tns min -29.69
    _104634_/B                            320.00  343.22  -23.22 (VIOLATED)
    u_totals_rmw.stage4_total[23]$_DFF_P_/D  320.00  340.32  -20.32 (VIOLATED)

No scan enable pin is over the limit now. The 18 pins over 320 ps are on
functional nets, 16 of them on ``net2868``: a BUFx5 at the east end of 27
loads spread over 51 um, which read 320.9 ps on the route stage's wires and
343.2 ps after the ECO's route. The ECO's slew repair left that net as it
was, and why its 20% margin did not take it was not traced. The setup misses
are again the sequencer's paths into the state RAM's write data.

Threshold-voltage swaps
=======================

``flow/eco_swap.tcl`` (486 s, 2 rounds, 32 swaps)::

    Before: func setup -33.18 ps, func hold -9.49 ps, shift hold -9.49 ps, pins over 310 ps 21
    After: func setup 7.00 ps, func hold 0.61 ps, shift hold 0.61 ps, pins over 310 ps 16

Seven clock drivers went to SLVT, ten cells of the setup paths one flavour
faster, eleven launching registers or cells of hold paths one flavour slower,
and three slew drivers faster. ``net2868``'s driver went to SLVT and the net
stayed at 333.5 ps: its wire sets the edge.

Sign-off
========

``make signoff`` went on to fill (246 s), GDS (10 s) and the whole sign-off
run (``signoff run signoff/kirkbean_corr.toml -j 11 --out
build/signoff/full --record``, about 1,410 s)::

    SIGNOFF FAIL kirkbean_corr (not signed off): 25 passed; failed: clocks; open: mutants, electrical
    setup_slack_ns=0.007004 hold_slack_ns=0.000607 power_mw=42.9 die_area_um2=38602

Clock pin slew now passes: 45.0 ps worst at TT (``u_totals_ram_2.read_done``),
no pin of 12,442 over 60 ps. The clocks check failed only because its
pending row had nothing left to hold open, and the row is removed. Every
timing item of both modes passes at SS, TT and FF. No scan enable pin is
over the limit. Electrical stays open on ``net2868`` alone: 16 pins at SS
(333.5 ps), 15 at TT, 16 at FF.

.. list-table::
   :header-rows: 1

   * - check
     - route-4
     - route-5
   * - setup, ``func`` at SS
     - +5.7 ps
     - +7.0 ps
   * - hold, ``func`` and ``shift`` at FF
     - +0.44 ps
     - +0.61 ps
   * - hold, ``shift`` at SS
     - +18.8 ps
     - +18.3 ps
   * - removal, ``shift`` at FF
     - +44.5 ps
     - +44.6 ps
   * - clock pin slew at TT
     - 2 pins over 60 ps, worst 71.7 ps
     - none over, worst 45.0 ps
   * - signal slew
     - 23 pins at SS, 17 at TT, 31 at FF, worst 343.4 ps at FF, one scan enable net
     - 16 pins at SS, 15 at TT, 16 at FF, worst 333.5 ps at SS, one functional net
   * - port registers from the mean, SS
     - 45.1 ps (limit 48.9)
     - 46.9 ps
   * - static IR drop
     - 1.42%
     - 1.42% (9.95 mV)
   * - power, whole block at TT
     - 42.9 mW
     - 42.9 mW
   * - cell area
     - 11,730 um2
     - 11,737 um2
   * - wire length
     - 670,964 um
     - 672,089 um

DRC, LVS, routing, equivalence, RTL match, gate-level simulation, grid,
crossings, constraints, exceptions, corners, parasitics, power, IR and the
goals (die 38,602 um2 against 38,700) pass. Mutants stay at 24 of 30.

Worst paths
-----------

Setup, ``func`` at SS (``build/signoff/full/timing/func/SS/setup.rpt``), from
the sequencer's step register through one of the ECO's delay cells and the
decode to the state RAM's write data, as in route-4::

    Startpoint: u_sequencer.step[0]$_SDFFE_PN1P_
    Endpoint: u_state_ram.write_data[90]$_DFF_P_
         0.4368 ^ u_sequencer.step[0]$_SDFFE_PN1P_/CLK (SDFHx1_ASAP7_75t_L)
         0.6679 ^ hold10994/Y (HB4xp67_ASAP7_75t_R)        121 ps
         0.9991 ^ _096863_/Y (AOI21x1_ASAP7_75t_R)         fanout 5, slew 0.2331
         1.1405 ^ place3260/Y (BUFx3_ASAP7_75t_L)          fanout 14
         1.2959 ^ _097217_/Y (OA211x2_ASAP7_75t_R)
         1.3628 ^ u_state_ram.write_data[90]$_DFF_P_/D      data arrival time
         1.4243 ^ u_state_ram.write_data[90]$_DFF_P_/CLK    (behind u_state_ram.u_data_gate)
         0.0070   slack (MET)

Hold, ``func`` and ``shift`` at FF (``func/FF/hold.rpt``), a scan hop from
the replica generator's delay line into the sequencer, whose launching
register the swap stage took to RVT::

    Startpoint: u_replica_gen.delay_line[18][0]$_DFFE_PP_
    Endpoint: u_sequencer.acc_rdata[35]$_DFF_P_
         0.2870 ^ u_replica_gen.delay_line[18][0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
         0.3328 v u_sequencer.acc_rdata[35]$_DFF_P_/SI        data arrival time
         0.3345 ^ u_sequencer.acc_rdata[35]$_DFF_P_/CLK
         0.0006   slack (MET)

Setup, ``shift`` at SS: +634.9 ps. Hold, ``shift`` at SS: +18.3 ps.

The project's own scripts
=========================

``make signoff`` then ran the project's own scripts on the finished block,
and ``make views`` and ``make check-views`` followed:

.. list-table::
   :header-rows: 1

   * - script
     - route-4
     - route-5
   * - scan shift simulation, 17 chains
     - pass
     - pass
   * - four-state reset check (RTL)
     - pass
     - pass
   * - power script, idle
     - 8.3% (2.38 mW)
     - 8.4% (2.39 mW)
   * - power script, four channels
     - 31.2% (8.94 mW)
     - 31.3% (8.95 mW)
   * - power script, 16 channels
     - 28.62 mW
     - 28.63 mW
   * - floorplan, layer and scan check
     - pass, SLVT 11.7%, 51.4% placed
     - pass, SLVT 11.7%, 51.5% placed
   * - clock arrival over every register and macro clock pin, SS
     - 392.0 to 520.6 ps, mean 464.0, skew 128.6 ps
     - 391.4 to 521.1 ps, mean 465.2, skew 129.6 ps
   * - views check
     - pass, 49 items
     - pass, 49 items

The LEF abstract is byte for byte the same as route-4's. The hold cells,
counted by ``scripts/hold_buffers.tcl`` on the finished block, are the same
4,310 by kind as in route-4, since the ECO's hold pass found the same 192
and 5 endpoints and added the same number of cells.

Not done in this pass
=====================

- ``net2868`` still misses. It needs a split like the scan enable nets', on a
  functional net, which the ECO can only do safely with the new wires
  estimated in its timing, or a split at the route stage, before the
  detailed route. Neither was tried.
- Why the ECO's slew repair, with its 20% margin, left ``net2868`` at 320.9
  ps was not traced.
- Mutants stay at 24 of 30.
