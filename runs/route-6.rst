=========================================================
Sixth pass: repeaters on wire-bound functional nets
=========================================================

Run route-5 left one slew miss, ``net2868``: a BUFx5 at the east end of 27
loads, 11 of them beside it and 16 more 45 um to the west. It read 320.9 ps
on the route stage's wires. The ECO's ``repair_design`` had found it among
its 220 slew misses and left it as it was. We take that to be because
``repair_design`` plans its buffers on estimated wires, which put this net
well under the limit, while the routed extraction does not. This pass gives
such nets a repeater at the ECO, once ``repair_design`` has run: the far
sinks move behind a BUFx4 at their centre that is fed from the net itself
(``eco_split_wire_bound`` in ``flow/eco_split.tcl``, commit 105d3bc).

The ECO and every stage after it ran again on route-4's routed block (RTL
commit 297a287), in a clean clone of commit 105d3bc, with ``make
build/flow/final.gds THREADS=11`` and then ``make signoff THREADS=4``. The
stages up to routing were taken over from route-4's build, since their
inputs are unchanged and their stamps matched.

What changed in the flow
========================

After ``repair_design``, a functional net that it did not change, whose
slowest sink still reads over 256 ps (its own target, 80% of 320 ps) on the
routed extraction, and which has at least three sinks past the widest gap
along it (or in its far half when no gap is over 10 um), gets the repeater.
The worst setup slack of the moved sinks must be at least 30 ps. A copy of
the driver, as the scan enable nets get, would load the driver's input net
instead, and in route-5's second trial that overloaded a delay cell's net
(465 ps). On route-4's block three nets qualified::

    Functional nets given a repeater for pins over 256 ps (net, gap in um, sinks moved of sinks, slowest pin in ps, worst setup slack of the moved sinks in ps): 3
      net5235 21.6 32 of 33 262.6 203.8
      net2868 40.3 16 of 27 320.0 8628.7
      net5192 50.0 3 of 4 300.0 530.3

The rest of the ECO did exactly what it did in route-5 (220 slew misses, 233
buffers in 206 nets, 192 func and 5 shift hold endpoints, 165 and 5 delay
cells): 432 instances added, 846 nets changed, 293 s. Its whole-block route
took 3,599 s with 0 violations and left, on its own extraction::

    After the ECO, extracted (func)
    wns max -35.83
    tns max -135.41
    worst slack min -8.33
    tns min -90.98
    u_totals_rmw.stage4_total[23]$_DFF_P_/D  320.00  338.92  -18.92 (VIOLATED)
    _097762_/B2                           320.00  335.25  -15.25 (VIOLATED)

``net2868`` is gone from the list. Two other functional nets are over, both
behind a weak driver with one or two sinks about 30 um away:
``u_totals_rmw.old_total[23]``, one sink 28.6 um from a NAND2x1, already at
337.7 ps on route-4's wires (325.9 ps at the driver's own pin), and the QN
net of ``u_totals_rmw.stage3_data[114]``, a scan flop with a second sink 32
um away (308.5 ps on route-4's wires). Neither has three far sinks, so the
new rule passed them by. The threshold-voltage swap stage (797 s, three
rounds, 57 swaps) made both drivers one flavour faster::

    Before: func setup -35.83 ps, func hold -8.33 ps, shift hold -8.33 ps, pins over 310 ps 5
    After: func setup 6.43 ps, func hold 0.69 ps, shift hold 0.69 ps, pins over 310 ps 0

Commit a2a1d89 then extends the rule to such nets: with fewer than three
sinks past the gap, or a single sink, the repeater goes beside the driver
and takes the long wire. On route-4's block it would add 17 nets to the
three (20 in all, the least setup slack at a moved sink 60.6 ps, from a run
of the ECO's selection alone). It has not yet run through a route.

Sign-off
========

``make signoff THREADS=4`` ran the whole sign-off run (``signoff run
signoff/kirkbean_corr.toml -j 4 --out build/signoff/full --record``, about
2,810 s)::

    SIGNOFF FAIL kirkbean_corr (not signed off): 26 passed; failed: electrical; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail pending/slew/*: nothing fails under the pending row kirkbean_corr:electrical:slew/*: remove the row

Electrical failed only because its pending row had nothing left to hold
open, and the row is removed. No signal pin is over 320 ps at any corner
(worst 299.0 ps at SS on ``_097759_/B2``, 279.2 ps at TT and 291.2 ps at FF on
the input of a scan enable copy). Clock pin slew passes at TT, 53.0 ps worst
on the sample RAM's read clock pin (route-5: 45.0 ps). Every timing item of
both modes passes at SS, TT and FF. On RTL 297a287 this block therefore
meets every physical target; only mutants stay open.

.. list-table::
   :header-rows: 1

   * - check
     - route-5
     - route-6
   * - setup, ``func`` at SS
     - +7.0 ps
     - +6.4 ps
   * - hold, ``func`` and ``shift`` at FF
     - +0.61 ps
     - +0.69 ps
   * - hold, ``shift`` at SS
     - +18.3 ps
     - +16.0 ps
   * - removal, ``shift`` at FF
     - +44.6 ps
     - +46.0 ps
   * - clock pin slew at TT
     - none over 60 ps, worst 45.0 ps
     - none over 60 ps, worst 53.0 ps
   * - signal slew
     - 16 pins at SS, 15 at TT, 16 at FF, worst 333.5 ps, one functional net
     - none over 320 ps, worst 299.0 ps at SS
   * - power, whole block at TT
     - 42.9 mW
     - 42.9 mW
   * - cell area
     - 11,737 um2
     - 11,738 um2
   * - wire length
     - 672,089 um
     - 671,585 um

DRC, LVS, routing, equivalence, RTL match, gate-level simulation, grid,
crossings, constraints, exceptions, corners, parasitics, power, IR, clocks
and the goals pass. Mutants stay at 24 of 30. The bench, coverage and mutants
figures of this run come from the clone's commit, with the eleven bench runs
of that time.

Worst paths
-----------

Setup, ``func`` at SS (``build/signoff/full/timing/func/SS/setup.rpt``), the
sequencer's step register through one of the ECO's delay cells and the
decode into the state RAM's write data, as in route-4 and route-5::

    Startpoint: u_sequencer.step[0]$_SDFFE_PN1P_
    Endpoint: u_state_ram.write_data[63]$_DFF_P_
         0.4368 ^ u_sequencer.step[0]$_SDFFE_PN1P_/CLK (SDFHx1_ASAP7_75t_L)
         0.6678 ^ hold10994/Y (HB4xp67_ASAP7_75t_R)
         0.9963 ^ _096863_/Y (AOI21x1_ASAP7_75t_R)
         1.0952 ^ place3267/Y (BUFx2_ASAP7_75t_L)          fanout 31
         1.3542 ^ u_state_ram.write_data[63]$_DFF_P_/D      data arrival time
         0.0064   slack (MET)

Hold, ``func`` and ``shift`` at FF (``func/FF/hold.rpt``), from the totals
unit's last adder stage into bank 0's write data register::

    Startpoint: u_totals_rmw.stage5_sum[49]$_DFF_P_
    Endpoint: u_totals_ram_0.write_data[48]$_DFF_P_
         0.0007   slack (MET)

Hold at SS, both modes: +16.0 ps from ``axis_tready`` into the stream
skid buffer. Removal, ``shift`` at FF: +46.0 ps at the ring reset
synchroniser.

The project's own scripts
=========================

``make signoff`` then ran the project's own scripts on the finished block:

.. list-table::
   :header-rows: 1

   * - script
     - route-5
     - route-6
   * - scan shift simulation, 17 chains
     - pass
     - pass
   * - four-state reset check (RTL)
     - pass
     - pass
   * - power script, idle
     - 8.4% (2.39 mW)
     - 8.4% (2.39 mW)
   * - power script, four channels
     - 31.3% (8.95 mW)
     - 31.3% (8.95 mW)
   * - power script, 16 channels
     - 28.63 mW
     - 28.63 mW
   * - floorplan, layer and scan check
     - pass, SLVT 11.7%, 51.5% placed
     - pass, SLVT 11.7%, 51.5% placed
   * - clock arrival over every register and macro clock pin, SS
     - 391.4 to 521.1 ps, mean 465.2, skew 129.6 ps
     - 393.3 to 527.3 ps, mean 465.2, skew 134.0 ps

``make views`` and ``make check-views`` were not run on this block.

Not done in this pass
=====================

- This block carries RTL 297a287, which has fault R20 of the design review
  (a commit applied in the cycle of an epoch start). Commit 6e679db changes
  the RTL for it, and a block built from that RTL is the next run.
- The extended rule of commit a2a1d89 has not run through a route.
- Mutants stay at 24 of 30.
