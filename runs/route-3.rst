======================================================
Third pass: padding behind the gates, delay cells, ECO
======================================================

The whole flow was run again from a clean checkout with ``make signoff
THREADS=12`` (RTL commit 297a287, flow scripts of commit e5d31b6), after the
misses of the second pass (record "Second pass: grid at the edges, scan by
leaf, the ECO") had been traced to the flow. Synthesis gave a netlist
identical to the last one, 73,628 cells, after ABC's unread ``-D`` was dropped
(commit 03ba446). Timing in the flow is read at SS for setup and FF for
hold, with 5% derates.

Clock tree power
================

The power script put 3.07 of the 3.95 mW of idle power in the clock tree.
We split it by the position of each clock cell on route-2's block, in a
session of our own that read the power script's activity files and parasitics
and sorted the cells by name and by whether a clock gate lies above them (the
session is not kept in the repository):

.. list-table::
   :header-rows: 1

   * - clock cells
     - count
     - idle (mW)
     - four channels (mW)
   * - padding buffers ahead of clock gates
     - 237
     - 1.675
     - 1.675
   * - trunk buffers above the gates
     - 210
     - 1.006
     - 1.006
   * - tree builder's padding left in the trunk
     - 45
     - 0.331
     - 0.331
   * - clock gates
     - 130
     - 0.051
     - 0.097
   * - buffers below the gates
     - 1,499
     - 0.019
     - 1.029

The largest part was the tree stage's own latency balance. It delays the
registers of the small tap gates with BUFx12 buffers, and it put them ahead
of each gate's clock pin, where they switch at the full rate whether the gate
is open or not. They now sit behind the gate's output and switch only while
the gate is open (commit eb08209). Nothing in the RTL changed.

Moving the padding behind the gate takes the same delay off the gate's own
clock, so the enable paths into the gates lost up to 60 ps at SS after the
tree (``u_config_core.u_readout_gate`` ENA at -59.5 ps); the tree stage's
setup repair mended them.

Hold buffers
============

Counted by ``scripts/hold_buffers.tcl`` on each finished block:

.. list-table::
   :header-rows: 1

   * - kind
     - route-2 cells (chains)
     - route-3 cells (chains)
   * - functional, from a flop
     - 4,568 (2,206)
     - 2,065 (2,035)
   * - functional, from logic
     - 599 (549)
     - 101 (100)
   * - functional, from an SRAM
     - 82 (82)
     - 0
   * - scan hop
     - 1,921 (957)
     - 987 (947)
   * - SRAM input
     - 1,769 (876)
     - 258 (258)
   * - other input
     - 90 (47)
     - 48 (46)
   * - scan enable
     - 5 (2)
     - 0
   * - scan input
     - 1 (1)
     - 1 (1)
   * - all
     - 9,035, all BUFx2 but one
     - 3,460, all HB4xp67 but three

The largest class is still the functional paths from flops, nearly all single
hops between registers on different branches of the tree. Their cause is the
skew between gated and ungated branches (96 ps at SS after the tree stage, 70
ps in route-2, because the padding behind the gates makes the latest branches a
little later); the delay cells cut their count, not their cause.

The kit's HB delay cells are barred by the stock dont_use list together with
the other weak ``*xp*`` cells, for no reason of ours. For hold they give more
delay for their area than BUFx2 (HB4xp67_ASAP7_75t_R: 34 ps at FF in
0.102 um2; BUFx2: 13 ps in 0.073 um2), so the hold repair of the tree stage and
the ECO may now use the RVT ones, and only there. The repair chose HB4xp67 for
nearly every chain, and most chains are a single cell.

Both hold passes are one procedure now (flow/modes.tcl). The first tree-stage
trial with the delay cells broke setup on ``axis_tready`` (-33.7 ps): the shift
pass had put an HB4xp67 (104 ps at SS) on the port. In the flow's session the
shift constraints are read with ``scan_en`` held at 1, which OpenSTA passes
through no clock gate, so the gated registers drop out of the mean and the
port budgets count from a register 30 ps earlier than sign-off's (sign-off
names ``u_tap_array.g_tap[26].u_tap.sum_i[4]`` in both modes). The functional
inputs have the same hold budget in both modes, so the shift pass leaves them
to func's, and the func pass cuts the paths from ``scan_en`` and
``scan_mode``, which are constant in both modes at sign-off and stopped it at
-70 ps on paths it could not mend.

Port registers
==============

Sign-off holds the core clock's port registers to 48.9 ps (5% of the period)
from the mean arrival. Route-2's sign-off found the interrupt register 46.2 ps
ahead of the mean at SS, and the tree trial put it at 52 ps on placement
estimates. The tree stage now adds a clock buffer ahead of a port register that
is more than 25 ps early (8 buffers on this block).

ECO
===

The ECO stage repairs on OpenROAD's extraction of the routed block. On this
block it found 12 clock nets over 70 ps at SS on the routed wires, upsized 11
drivers and split 2 nets, then repaired 104 slew misses (97 buffers, worst
402.5 ps before), found no setup miss and 87 hold misses in func (-54.4 ps, 85
delay cells), and none in shift::

    Clock drivers upsized for slew 11, nets split 2; nets over 70 ps at SS before the change: 12
    ECO: 184 instances added, 371 nets changed

Routing only the changed nets was tried once more, with the nets of every cell
beside a new or resized cell in its row rerouted too (1,045 nets), because a
new neighbour can leave a pin without an access point. The detailed router ran
at 8 threads and stopped with signal 11 after 23 minutes, as it had twice in
route-2::

    build/flow/eco.odb 1546.88 s      (times.txt: Command terminated by signal 11)
    make: *** [Makefile:110: build/flow/eco.odb] Error 139

The stage went back to taking off every signal wire and routing the block
again (55 min at 12 threads with its extraction, 0 violations at the end). That
route makes new parasitics, so the ECO's figures come from its own extraction
afterwards (``build/flow/reports/eco.txt``)::

    After the ECO, extracted (func)
    wns max 0.00
    worst slack min -0.12         u_totals_rmw.stage3_data[71] QN to u_totals_ram_0.write_data[71] SI
    max slew  349.47 ps at u_replica_gen.secondary_b[57] D (3 pins over 320 ps)

The new route left three slew misses on one net (driven by ``place3919``, a
BUFx5 with five loads across the replica generator) and a 0.1 ps hold miss on
one scan hop that the repair had met on the old wires.

Sign-off
========

``make signoff`` went on to fill, GDS and the whole sign-off run
(``signoff run signoff/kirkbean_corr.toml -j 12 --out build/signoff/full
--record``, 1,551 s)::

    SIGNOFF FAIL kirkbean_corr (not signed off): 24 passed; failed: slack; open: mutants, clocks, electrical
    setup_slack_ns=0.012446 hold_slack_ns=-0.10206 power_mw=42.737 die_area_um2=38602

.. list-table::
   :header-rows: 1

   * - check
     - route-2
     - route-3
   * - setup, ``func`` at SS
     - +21.5 ps
     - +12.4 ps
   * - hold, ``func`` at FF
     - -3.6 ps, 1 endpoint
     - -0.12 ps, 1 endpoint
   * - hold, ``shift``
     - -110 ps at SS, 16 endpoints
     - -102 ps at SS, 14 endpoints
   * - removal, ``shift``
     - -15 ps at SS
     - +47.7 ps (pass; its pending row is gone)
   * - clock pin slew at TT
     - 88 pins over 60 ps, worst 141 ps
     - 3 pins over, worst 196 ps
   * - signal slew
     - 65 pins over 320 ps, worst 449 ps
     - 3 pins over, worst 349.5 ps
   * - port registers from the mean, SS
     - 46.2 ps (limit 48.9)
     - 46.8 ps
   * - static IR drop
     - 1.43%
     - 1.42%
   * - power, whole block at TT
     - 43.9 mW
     - 42.7 mW
   * - hold buffers
     - 9,035
     - 3,460
   * - cell area
     - 11,891 um2
     - 11,600 um2

DRC, LVS, routing, equivalence, RTL match, gate-level simulation, grid,
crossings, constraints, exceptions, corners, parasitics, power, IR and the goals
(die 38,602 um2 against 38,700) pass. Mutants stay at 24 of 30.

Worst paths
-----------

Setup, ``func`` at SS (``build/signoff/full/timing/func/SS/setup.rpt``), from a
sequencer register through its decode to the state RAM's write data::

    Startpoint: u_sequencer.step[0]$_SDFFE_PN1P_
    Endpoint: u_state_ram.write_data[82]$_DFF_P_
         0.4359 ^ u_sequencer.step[0]$_SDFFE_PN1P_/CLK (SDFHx1_ASAP7_75t_L)
         0.9177 ^ _096863_/Y (AOI21x1_ASAP7_75t_R)          fanout 5, slew 0.2325
         1.0949 ^ wire9727/Y (BUFx16f_ASAP7_75t_R)          fanout 12
         1.3558 ^ u_state_ram.write_data[82]$_DFF_P_/D       data arrival time
         1.4239 ^ u_state_ram.write_data[82]$_DFF_P_/CLK     (behind u_state_ram.u_data_gate and three padding buffers)
         0.0124   slack (MET)

Hold, ``func`` at FF (``func/FF/hold.rpt``), a scan hop with nothing between
the two flops::

    Startpoint: u_totals_rmw.stage3_data[71]$_DFF_P_
    Endpoint: u_totals_ram_0.write_data[71]$_DFF_P_
         0.2534 ^ u_totals_rmw.stage3_data[71]$_DFF_P_/CLK
         0.2906 v u_totals_ram_0.write_data[71]$_DFF_P_/SI   data arrival time
         0.2944 ^ u_totals_ram_0.write_data[71]$_DFF_P_/CLK  (behind u_totals_ram_0.u_pin_gate and one padding buffer)
        -0.0001   slack (VIOLATED)

Setup, ``shift`` at SS (``shift/SS/setup.rpt``): the worst path is the ring-to-core
bound on the committed shift word, +615 ps against its 977.5 ps
``set_max_delay``.

Hold, ``shift`` (``shift/SS/hold.rpt``; -65.4 ps at FF on the same path)::

    Startpoint: scan_in[8] (input port clocked by clk)
    Endpoint: u_replica_gen.chip_count[2]$_DFFE_PP_
         0.4263 ^ u_config_core.committed_weights[309]$_DFF_P_/CLK  (reference pin of the budget)
         0.4564 v u_replica_gen.chip_count[2]$_DFFE_PP_/SI          data arrival time
         0.5419 ^ u_replica_gen.chip_count[2]$_DFFE_PP_/CLK         (behind u_replica_gen.u_state_gate and two padding buffers)
        -0.1021   slack (VIOLATED)

The flow's shift hold pass held ``scan_en`` at 1, and OpenSTA passes no edge
through a clock gate whose test enable is held, so every register behind a gate
was untimed there. On this block's own extraction the flow's shift reading shows
"No paths found" from ``scan_in[8]`` with the controls held and -144 ps with
them freed (its reference register is earlier than sign-off's). Commit 199c464
frees them again and cuts their own port paths. The padding now behind the
gates makes these registers later than before (86 ps after the mean at SS
here), which is why the hops need more delay than in route-2.

The clock pin slew misses sit on one leaf net, ``clknet_4_11_0_u_replica_gen.rate_clk``:
its BUFx16f driver and nine registers are at x = 94 to 116 um, and the tree
builder added ``u_replica_gen.start_a[12]`` and the dummy load ``clkload609``
at x = 44 to 45 um. The ECO's clock pass saw the net over 70 ps and took the
driver from BUFx12 to BUFx16f; a split of the net is what it needs.

The project's own scripts
=========================

``make signoff`` then ran the project's own scripts on the finished block, and
each passed:

.. list-table::
   :header-rows: 1

   * - script
     - route-2
     - route-3
   * - scan shift simulation, 17 chains
     - pass
     - pass
   * - four-state reset check (RTL)
     - pass
     - pass
   * - power script, idle
     - 13.8% (3.95 mW)
     - 8.4% (2.38 mW)
   * - power script, four channels
     - 35.4% (10.10 mW), missed
     - 31.3% (8.83 mW)
   * - power script, 16 channels
     - 28.57 mW
     - 28.20 mW
   * - floorplan, layer and scan check
     - pass, SLVT 10.8%, 51.9% placed
     - pass, SLVT 11.8%, 51.1% placed
   * - clock arrival over every register and macro clock pin, SS
     - 387.9 to 563.5 ps, skew 175.7 ps
     - 399.0 to 542.8 ps, mean 456.5, skew 143.8 ps

The power script's figures are on parasitics estimated from placement and the
testbench's activity, so four channels were aimed below 33%. Of the idle power
the clock tree now takes 1.50 mW (3.07 in route-2)::

    four              4    8.8288  0.3131   0.35   PASS
    idle              0    2.3754  0.0842   0.15   PASS
    clock tree         3157    1.5011   63.2%

Split by the position of each clock cell, as in the table at the top:

.. list-table::
   :header-rows: 1

   * - clock cells
     - route-2, idle (mW)
     - route-3, idle (mW)
     - route-3, four channels (mW)
   * - padding buffers for the gated branches
     - 1.675 (237, ahead of the gates)
     - 0.004 (313, behind the gates)
     - 0.354
   * - trunk buffers above the gates
     - 1.006
     - 1.064
     - 1.064
   * - tree builder's padding left in the trunk
     - 0.331
     - 0.373
     - 0.373
   * - clock gates
     - 0.051
     - 0.051
     - 0.097
   * - buffers below the gates
     - 0.019
     - 0.019
     - 1.024

The trunk is now the largest part of the idle tree power. A coarse gate above
the tap, rotation and shape gates would stop part of it, but needs an RTL
change; with four channels at 31.3% it was not made.

The hand-off views were written from this block by ``make views`` (6 min) and
``make check-views`` passed on them. The scripts' route-2 figures for the clock
arrival came from running ``scripts/clock_arrival.tcl`` on route-2's database
afterwards.

Not done in this pass
=====================

- The misses above were not fixed on this block: a further ECO needs another
  whole-block route (55 min), and the shift hold fix (commit 199c464) wants
  the tree stage again.
- The clock net with the far register needs a split in the ECO's clock pass
  where its sinks lie far apart; the pass still upsizes first.
- The difference between OpenROAD's extraction and sign-off's stayed small:
  setup +12.4 ps at sign-off against 0 or more in the flow, and the one func
  hold miss at -0.12 ps in both. The repair margins of 10 ps (ECO) and 15 ps
  (tree stage) are kept; the misses of this pass came from the re-route after
  the repair, not from the extraction.
