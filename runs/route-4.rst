=====================================================================
Fourth pass: far sinks split, hold cells unshared, threshold swaps
=====================================================================

The block was built again from the tree stage on (RTL commit 297a287), in a
clean clone, by ``make cts route THREADS=11`` and then ``make signoff
THREADS=11``. The tree and route stages ran with the scripts of commit
5e5e0af, the ECO with those of de9f1e0 and the swap stage with those of
46cf082; no script of an earlier stage changed afterwards, so ``make`` at
46cf082 finds every stage up to date. The stages up to placement were not
run again: their inputs have not changed since run route-3, their input
stamps matched, and their databases were copied from route-3's build.
Timing in the flow is read at SS for setup and FF for hold, with 5% derates.
The stages from the tree on took 2 h 58 min with the sign-off run (tree
744 s, route 4,354 s, ECO 334 s and its route 2,956 s, swaps 610 s, finish
and GDS 294 s, sign-off 1,392 s).

What changed in the flow
========================

- Tree stage, far sinks (commit fba00aa). A leaf net whose sinks, sorted
  along its longer extent, leave a gap of more than 25 um gets a copy of its
  driver at the centre of the far group. Route-3's three clock pin slew misses
  hung on such a net (a register and a dummy load 50 um from the other eight
  sinks); a larger driver did not cure it, since the wire's resistance set the
  edge. On this tree 26 nets were split.
- Tree stage, hold (commits 199c464, ab356b7, c5cec13). The shift hold pass
  frees the test controls, so registers behind clock gates are timed (route-3
  missed 14 scan input hops into them by up to 102 ps). Its setup is judged at
  func's core period and port budgets, since what it adds lies in func's paths
  too. A first tree with these changes missed func setup by 38.1 ps on 76
  endpoints in the shape unit: the func hold pass had put two HB4xp67 cells
  (82 ps at FF, 246 ps at SS) at ``u_shape_unit.high_pending``'s output, ahead
  of a scan hop into a late gated register in the readout and of functional
  logic that needed a few ps of hold delay only. ``unshare_hold_delays`` now
  moves each load of a hold cell that is short of setup to the earliest net
  upstream where its hold stays at the margin: it moved 2 loads, and setup at
  the tree went from -38.12 to -4.41 ps with hold unchanged (+14.29 ps).
- ECO: the slew repair's margin went from 10 to 20% (commit de9f1e0), because
  the whole-block route after it moved a net 9% over the limit in route-3.
- A new stage after the ECO, ``flow/eco_swap.tcl`` (commits a507c22,
  93c6103, 46cf082): threshold-voltage swaps on the ECO's own extraction,
  which change no wire, since the kit's three flavours of a cell differ only
  in their implant layers. The driver of a clock net over 70 ps at SS or of a
  net with a pin over 310 ps goes one flavour faster; cells of a setup
  miss's path go faster until the endpoint meets a 5 ps guard; one cell of a
  hold miss's path, launching register included, goes one flavour slower.
  Each swap is kept only if the slack at the swapped cell's own outputs stays
  at its guard (setup for a slower cell, hold at 3 ps for a faster one) or no
  worse than before, and a clock driver's only if no more endpoints miss.
  Tried on route-3's ECO database before the setup step existed, it took
  func hold from -0.12 to +6.55 ps and left setup at +12.45 ps.

Tree stage
==========

From ``build/flow/reports/cts.txt`` (745 s at 11 threads), against route-3's
tree:

.. list-table::
   :header-rows: 1

   * - tree stage
     - route-3
     - route-4
   * - leaf nets split for far sinks
     - (none)
     - 26
   * - clock drivers upsized, nets split for slew
     - 18, 5
     - 16, 5
   * - padding behind gates
     - 313
     - 372
   * - hold cells added (func pass, shift pass)
     - 3,375
     - 4,140 (4,106, 34)
   * - loads moved ahead of hold cells
     - (none)
     - 2
   * - setup, SS (placement estimates)
     - -2.12 ps
     - -1.40 ps
   * - hold, FF
     - +14.74 ps
     - +14.29 ps
   * - clk at SS: registers min, mean, max (skew)
     - 426.1, 481.2, 522.5 (96.4)
     - 416.5, 487.6, 519.7 (103.2)
   * - ring_clk at SS (skew)
     - 229.3 to 244.3 (15.1)
     - 200.9 to 251.8 (50.8)

Two of the split nets are ring clock nets, and the ring clock's registers
spread wider after the tree (50.8 ps against 15.1), within its 10 ns
period. The shift pass now times the registers behind the gates and found 21
endpoints under its margin.

Routing
=======

Global routing had no overflow. Setup at global route was -136 ps before
the repair there and -0.19 ps after it; the detailed route ended with no
violation after 4,354 s at 11 threads (route-3: 3,254 s at 12), and the
route stage's extraction read setup 0.00 and hold -30.35 ps, which the ECO
repairs.

ECO
===

On the route's extraction the ECO found 8 clock nets over 70 ps at SS (13
drivers upsized, 1 net split), 230 slew misses with its 20% margin (241
buffers), 192 func hold endpoints (165 delay cells) and 5 in shift (5 cells):
412 instances added, 792 nets changed. Its whole-block route took 2,956 s
with its extraction (0 violations). That route left, on its own extraction
(``build/flow/reports/eco.txt``)::

    After the ECO, extracted (func)
    wns max -25.10
    tns max -87.88
    worst slack min -6.53
    tns min -25.23
    u_tap_array.g_tap[26].u_tap.u_tap_gate.u_icg/SE  320.00  347.39  -27.39 (VIOLATED)
    u_totals_rmw.stage4_total[23]$_DFF_P_/D  320.00  335.53  -15.53 (VIOLATED)

The setup misses run from ``u_sequencer.step[0]`` through ``hold11002``, a
delay cell that the ECO's hold repair put at that register's output (121 ps
at SS), into the state RAM's write data. The ECO reads no timing between its
repair and its route, so how much of the 25 ps came from the delay cell and
how much from the new wires was not measured. Of the 49 pins over 320 ps at
SS, most are on ``net10854``, a scan enable net driven by a BUFx16f
(``wire10872``) with 64 loads spread over 46 um. The route stage had those
loads on one BUFx24 (``wire6136``); the ECO's slew repair put ``wire10872``
in front of them and judged the new net on global-route estimates.

Threshold-voltage swaps
=======================

``flow/eco_swap.tcl`` on the ECO's extraction (``build/flow/reports/eco_swap.txt``,
3 rounds)::

    Before: func setup -25.10 ps, func hold -6.53 ps, shift hold -6.53 ps, pins over 310 ps 54
    After: func setup 5.74 ps, func hold 0.44 ps, shift hold 0.44 ps, pins over 310 ps 48

It made 33 swaps: 7 clock drivers to SLVT, 11 cells of the setup paths
(mostly AO21x1 from RVT to LVT), 10 launching registers or cells of hold
paths one flavour slower, and 5 swaps of slew drivers to a faster flavour. The scan enable
driver went to SLVT, and its net stayed at 343.5 ps: the wire, not the
driver, sets that edge. Two hold endpoints stayed under the 3 ps target
(worst +0.44 ps), where no swap on their paths passed its guard.

A first version of the stage had no setup step; it was added after this
block showed the miss (commit 93c6103), and the stage ran again. The block
was built with the stage as of commit 46cf082. Its report's round lines give
1 slew pin over the target in rounds 1 and 2: that figure was the output pin
count of the last driver swapped, a reused variable (fixed in commit
74e8ae7, which changes no swap); the scan enable net was over the target in
every round, and its driver went to LVT in the first and SLVT in the
second.

Sign-off
========

``make signoff`` went on to fill, GDS and the whole sign-off run
(``signoff run signoff/kirkbean_corr.toml -j 11 --out build/signoff/full
--record``, 1,392 s)::

    SIGNOFF FAIL kirkbean_corr (not signed off): 24 passed; failed: slack; open: mutants, clocks, electrical
    setup_slack_ns=0.005737 hold_slack_ns=0.000439 power_mw=42.888 die_area_um2=38602

Every timing item of both modes at SS, TT and FF passed: setup, hold,
recovery, removal, pulse width and period. The slack check failed only
because the pending rows for hold in func and shift had nothing left to
hold open; they are removed. OpenROAD's extraction in the swap stage and
sign-off's gave the same worst setup (+5.74 ps) and hold (+0.44 ps at FF).

.. list-table::
   :header-rows: 1

   * - check
     - route-3
     - route-4
   * - setup, ``func`` at SS
     - +12.4 ps
     - +5.7 ps
   * - hold, ``func``
     - -0.12 ps at FF, 1 endpoint
     - +0.44 ps at FF (pass)
   * - hold, ``shift``
     - -102 ps at SS, 14 endpoints
     - +0.44 ps at FF, +18.8 ps at SS (pass)
   * - removal, ``shift``
     - +47.7 ps
     - +44.5 ps at FF
   * - clock pin slew at TT
     - 3 pins over 60 ps, worst 196 ps
     - 2 pins over, worst 71.7 ps
   * - signal slew
     - 3 pins over 320 ps, worst 349.5 ps
     - 23 pins at SS, 17 at TT, 31 at FF, worst 343.4 ps at FF, one scan enable net
   * - port registers from the mean, SS
     - 46.8 ps (limit 48.9)
     - 45.1 ps
   * - static IR drop
     - 1.42%
     - 1.42%
   * - power, whole block at TT
     - 42.7 mW
     - 42.9 mW
   * - cell area
     - 11,600 um2
     - 11,730 um2
   * - wire length
     - 665,117 um
     - 670,964 um

DRC, LVS, routing, equivalence, RTL match, gate-level simulation, grid,
crossings, constraints, exceptions, corners, parasitics, power, IR and the goals
(die 38,602 um2 against 38,700) pass. Mutants stay at 24 of 30.

Worst paths
-----------

Setup, ``func`` at SS (``build/signoff/full/timing/func/SS/setup.rpt``), from
the sequencer's step register through the ECO's delay cell and the decode
to the state RAM's write data::

    Startpoint: u_sequencer.step[0]$_SDFFE_PN1P_
    Endpoint: u_state_ram.write_data[77]$_DFF_P_
         0.4373 ^ u_sequencer.step[0]$_SDFFE_PN1P_/CLK (SDFHx1_ASAP7_75t_L)
         0.6700 ^ hold11002/Y (HB4xp67_ASAP7_75t_R)        121 ps
         0.9950 ^ _096863_/Y (AOI21x1_ASAP7_75t_R)         fanout 5, slew 0.2224
         1.0923 ^ place3267/Y (BUFx2_ASAP7_75t_L)          fanout 31
         1.3573 ^ u_state_ram.write_data[77]$_DFF_P_/D      data arrival time
         1.4179 ^ u_state_ram.write_data[77]$_DFF_P_/CLK    (behind u_state_ram.u_data_gate)
         0.0057   slack (MET)

Hold, ``func`` and ``shift`` at FF (``func/FF/hold.rpt``), from the totals
pipeline, whose launching register the swap stage took to RVT, into totals
bank 0's write data::

    Startpoint: u_totals_rmw.stage5_sum[49]$_DFF_P_
    Endpoint: u_totals_ram_0.write_data[48]$_DFF_P_
         0.2507 ^ u_totals_rmw.stage5_sum[49]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         0.3154 v u_totals_ram_0.write_data[48]$_DFF_P_/D   data arrival time
         0.3187 ^ u_totals_ram_0.write_data[48]$_DFF_P_/CLK (behind u_totals_ram_0.u_pin_gate)
         0.0004   slack (MET)

Setup, ``shift`` at SS: +632.9 ps, from ``u_sequencer.acc_rdata[82]`` to
``u_config_shadow.access_data[82]`` D. Hold, ``shift`` at SS: +18.8 ps, from
``axis_tready`` to ``u_stream_out.skid_valid``.

The clock pin slew misses are on ``clknet_4_1__leaf_u_totals_ram_1.capture_clk``:
nine sinks, the farthest (``u_totals_ram_1.read_data[48]``) 28.5 um from the
BUFx16f driver, with no gap over 25 um between neighbours, so the tree
stage's split left the net whole; the swap stage took the driver to SLVT.
The signal slew misses are on the scan enable net ``net10854`` (64 loads
over 46 um, BUFx16f ``wire10872``, now SLVT).

The project's own scripts
=========================

``make signoff`` then ran the project's own scripts on the finished block:

.. list-table::
   :header-rows: 1

   * - script
     - route-3
     - route-4
   * - scan shift simulation, 17 chains
     - pass
     - pass
   * - four-state reset check (RTL)
     - pass
     - pass
   * - power script, idle
     - 8.4% (2.38 mW)
     - 8.3% (2.38 mW)
   * - power script, four channels
     - 31.3% (8.83 mW)
     - 31.2% (8.94 mW)
   * - power script, 16 channels
     - 28.20 mW
     - 28.62 mW
   * - floorplan, layer and scan check
     - pass, SLVT 11.8%, 51.1% placed
     - pass, SLVT 11.7%, 51.4% placed
   * - clock arrival over every register and macro clock pin, SS
     - 399.0 to 542.8 ps, mean 456.5, skew 143.8 ps
     - 392.0 to 520.6 ps, mean 464.0, skew 128.6 ps

Hold cells, counted by ``scripts/hold_buffers.tcl`` on the finished block:

.. list-table::
   :header-rows: 1

   * - kind
     - route-3 cells (chains)
     - route-4 cells (chains)
   * - functional, from a flop
     - 2,065 (2,035)
     - 2,780 (2,740)
   * - functional, from logic
     - 101 (100)
     - 122 (122)
   * - scan hop
     - 987 (947)
     - 996 (959)
   * - SRAM input
     - 258 (258)
     - 341 (341)
   * - other input
     - 48 (46)
     - 48 (46)
   * - scan input
     - 1 (1)
     - 23 (17)
   * - all
     - 3,460
     - 4,310 (4,286 HB4xp67, 23 BUFx2, 1 BUFx4)

The scan inputs' first hops into gated registers now get their delay (23
cells). The functional class grew by 715 cells; the tree's skew after the
tree stage was 103 ps at SS against 96 ps in route-3, and the cause was not
traced further.

The hand-off views were written from this block by ``make views`` and
``make check-views`` passed on them (49 items, 0 failures).

Not done in this pass
=====================

- The scan enable net and the clock leaf above still miss. Both need a
  change of wires: a second driver for half the scan enable net's loads, and
  the far register of the clock leaf on a copy of its driver, which the tree
  stage's split does not find because the sinks leave no gap over 25 um.
  Either needs a route of the changed nets on the routed block or another
  whole-block route (49 min with its extraction in this pass). A probe
  outside the repository tried the first on the swap stage's database: half
  of the scan enable net's loads on a copy of its driver, the far register
  of the clock leaf on a copy of its driver, only those nets' wires taken
  off, an incremental global route (7 s) and a detailed route at 6 threads.
  The router's first pass took 27 min over the whole block and ended with
  848 violations, the second with 809, and the third stopped with DRT-1231
  (``u_tap_array.g_tap[32].u_tap.sum_i[11]`` SE, a load of the split scan
  enable net, has no access point) after 53 min. It was not taken further.
- The ECO's hold repair still puts delay cells ahead of functional logic
  (``hold11002`` on the worst setup path): ``unshare_hold_delays`` runs at the
  tree stage only, on placement estimates.
- Mutants stay at 24 of 30.
