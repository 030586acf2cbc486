==============================================================
Ninth pass: the release 1.1 candidate, area recovery
==============================================================

This run builds the release 1.1 candidate from a clean clone of commit
51f8986 (RTL 6e679db, the same as release 1.0) into an empty build folder, with ``make
build/flow/final.gds THREADS=11``, then ``make signoff THREADS=8``, ``make
views``, ``make check-views`` and ``signoff run signoff/kirkbean_corr.toml
--release``. Release 1.0 is run route-8 (commit a8a1575).

What changed since route-8
==========================

Synthesis maps the whole design with Yosys's own ABC script and a 350 ps
target instead of the stock delay script, which had no target and sized every
cone for the longest path. The tap array, the taps and the rotator are mapped
first with the platform's dont_use list, and the rest may use the kit's weak
``*xp*`` and ``*x1p*`` cells, which every later stage still keeps out of
repair. The trials are in the record "Synthesis area recovery" (syn-t12 is
this netlist, byte for byte).

The tree stage moves any register or macro clock pin that the tree builder
hangs on a trunk net to a leaf or to a buffer of its own, and fails if one is
left (record "Clock tree trials"). That was the only reason for route-8's
clock pin stage, which is gone with its whole-block route. The clock pin and
scan enable splits that the ECO made on routed wires are made at the tree
stage now, on placement estimates. Hold is repaired there without a margin.

The route stage repairs slew, setup and hold on global-route parasitics,
under the incremental global route, before its one detailed route. The swap
stage then works on the route stage's extraction, and the wire ECO runs only
if the swaps leave a miss (``Misses left after swaps`` in
``reports/eco_swap.txt``).

The Liberty models carry the derates and the port wires (record "Timing
models with the block's OCV").

Margins at global route
=======================

We measured how far global-route parasitics are from extracted ones on
route-8's own netlists. Each database had its signal wires taken off and was
routed globally again with the route stage's settings. The table gives the
global-route slack minus the extracted slack over endpoints near a miss
(setup within 60 ps, hold within 30 ps). Positive means that global route is
optimistic.

.. list-table:: Global route against extraction, ps (route-8's databases)
   :header-rows: 1

   * - database, extraction
     - check
     - endpoints
     - median
     - 95%
     - 99%
     - worst
   * - finished block, sign-off's
     - setup
     - 119
     - -7.4
     - +8.3
     - +8.7
     - +14.9
   * - finished block, sign-off's
     - hold
     - 22,374
     - +0.6
     - +2.6
     - +12.1
     - +32.9
   * - routed before the ECO, the route stage's
     - setup
     - 191
     - -9.7
     - +74.2
     - +82.1
     - +82.4
   * - routed before the ECO, the route stage's
     - hold
     - 22,871
     - +0.6
     - +4.8
     - +14.3
     - +37.8

The 74 to 82 ps tail of the second row is about 40 endpoints in the replica
generator (``secondary_index``, ``secondary_following``, ``chip_count``,
``register_a1``, ``register_b1``), whose logic sits on both sides of the state
RAM. On ``u_replica_gen.borrow_pending`` to ``secondary_index[1]`` the
routed wires carried 20 to 30% more capacitance than the global route
estimated (``_107711_/Y`` 18.1 against 22.1 fF, ``_107714_/Y`` 19.9 against
26.1 fF), and the data path came out 83 ps longer. The ECO of route-8 repaired
these, so the finished block's row has no such tail. Sign-off's slew on pins
over 200 ps was up to 1.40 times the global route's on 95% of them.

The route stage therefore repairs setup with a 20 ps margin, slew with 25%
and hold with 5 ps. A larger hold margin costs cells on the thousands of
register-to-register paths that sit near zero: on route-8's placement with
cts-t5's tree and its hold repaired without margin, 10 ps took 1,217 hold
cells at the route stage and 5 ps took 755 (trials g10 and g5, 992 and 825 s
at three threads), and g10 also left setup at -22.3 ps there. The swap stage
is there for the tail.

Stages
======

Synthesis gave the netlist of trial syn-t12 byte for byte. The tree stage
ended with a skew of 58.4 ps at SS and 46.0 ps at FF on placement estimates,
2,286 hold cells, setup met after its repair and no register clock pin on a
trunk net. The route stage's repair on
global-route parasitics took 392 cells for slew and setup and 610 hold cells,
and left setup met and hold at +5.02 ps there::

    Global route: no overflow after congestion iterations
    wns max -47.71
    worst slack min -17.26
    Repair at global route: cells added by slew and setup repair 392, by hold repair 610
    After repair at global route
    wns max 0.00
    worst slack min 5.02

The one detailed route ended with no violation in 54 minutes at 11 threads
(route-8's took 66), and on its extraction setup was met (+6.18 ps) and hold
missed by up to 7.47 ps at 11 endpoints, the worst five of them scan hops.
The swap stage met both
(hold +1.28 ps, setup +6.18 ps) with 41 swaps, and took the seven signal pins
over 310 ps under it. It left four register clock pins over 60 ps at SS::

    Register and macro clock pins over 60 ps at SS: 4
      u_sample_writer.sample\[1\]$_DFF_P_/CLK 72.1 ps
      u_sample_writer.sample\[4\]$_DFF_P_/CLK 72.2 ps
      u_sample_writer.sample\[7\]$_DFF_P_/CLK 71.9 ps
      u_sample_writer.sample\[2\]$_DFF_P_/CLK 72.3 ps
    Misses left after swaps: 4

These four sample registers sit north-west of the sample RAM's top corner
(x = 1.7 to 3.9 um, y = 83.0 to 84.6 um), on the leaf
``clknet_leaf_1_clk_regs`` with the RAM's two clock pins, and their driver
(``clkbuf_leaf_1_clk_regs``, BUFx16f) is east of the RAM at (14.7, 80.7) um.
The swap stage made the driver SLVT, which left the pins at 72 ps. The clock
pin split, at the tree stage and in the ECO alike, did not take them, because
it needs a gap of more than 10 um between the sinks and the largest here is
5.9 um, between the registers and the RAM's pins. So the wire ECO ran. It
upsized one clock driver, split one tap clock leaf and 17 scan enable nets,
and added 563 hold cells, because its hold margin is 10 ps on the extraction
while the swapped block was at +1.28 ps. Then it routed the whole block
again.

After the ECO's route, setup was +13.66 ps and hold +5.76 ps on its
extraction, and the second swap pass changed one clock buffer. The four
sample registers read 71.5 to 71.9 ps at SS, so the ECO did not mend them,
and the finish stage took the block as it was. Their leaf is slow as a whole
(the RAM's pins read 59 ps and the tree's dummy load beside the driver 62 ps
on the route's extraction), so a split by gap cannot find them, and the
driver was already at its fastest flavour.

.. list-table:: Stage times, ``build/flow/logs/times.txt`` (route-8 in brackets)
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis (63,612 cells, Yosys's statistics)
     - 44 (177)
   * - floorplan, grid, scan flops
     - 18 (25)
   * - global placement with scan stitching
     - 304 (658)
   * - detailed placement
     - 62 (79)
   * - clock tree and its repair
     - 622 (660)
   * - global route, repair, detailed route
     - 4,018 (4,563)
   * - threshold-voltage swaps
     - 721 (718)
   * - wire ECO repair, its whole-block route, swaps again
     - 288, 3,609 and 497 (398 and 4,224; the clock pin stage 146 and 4,331)
   * - fill, checks and the finished database; GDS
     - 239; 11 (440; 22)
   * - total
     - 10,436, 2 h 54 min (16,441, 4 h 34 min)

Without the wire ECO the build would have taken 6,042 s (1 h 41 min).

The finished block
==================

.. list-table:: Standard cells of the finished block by kind, um2 (taps and fill left out, as sign-off counts)
   :header-rows: 1

   * - kind
     - route-9 cells
     - route-9 area
     - route-8 area
   * - flip-flops
     - 12,442
     - 4,535.2
     - 4,535.2
   * - logic
     - 38,806
     - 3,749.1
     - 5,245.7
   * - buffers and inverters
     - 13,304
     - 862.2
     - 903.3
   * - clock tree and gates
     - 3,208
     - 589.3
     - 619.0
   * - hold cells
     - 3,459
     - 353.0
     - 428.6
   * - total
     - 71,219
     - 10,088.8
     - 11,731.8

Hold cells by class (``scripts/hold_buffers.tcl``), all HB4xp67 in RVT:

.. list-table::
   :header-rows: 1

   * - class
     - route-9
     - of which the wire ECO
     - route-8
   * - functional, from a flop
     - 2,114
     - 325
     - 2,540
   * - scan hop
     - 951
     - 234
     - 935
   * - SRAM input
     - 321
     - 0
     - 469
   * - other input
     - 44
     - 0
     - 46
   * - scan input
     - 20
     - 1
     - 19
   * - functional, from logic
     - 9
     - 3
     - 191
   * - total
     - 3,459
     - 563
     - 4,200

The tree stage placed 2,286 of them, the route stage 610 and the wire ECO
563. The "from a flop" class is mostly register-to-register copies. The scan
flops have only an inverted output, so a copy is a flop, one inverter and a
flop, and trial syn-t6's netlist had 2,650 of them (698 inside the core's
configuration, 559 from the tap array to the drain buffer, 546 from the ring
side's configuration copy to the core's, 273 in the totals pipeline and 168
from the state RAM's read registers to the replica generator). Such a path
gives little more delay at FF than the 8 ps hold uncertainty and the
derates on the unshared clock branches take. We have not counted how many of
the 2,114 cells sit on copies between differently gated branches.

Sign-off
========

``make signoff THREADS=8`` ended SIGNOFF FAIL with 25 checks passed,
clocks failed and mutants open on its pending row::

    FAIL  clocks       14 of 16 items passed, 854 s
            fail slew/func/TT: 61.322 ps (at most 60), u_sample_writer.sample[2]$_DFF_P_/CLK; 4 of 12442 pins over
            fail slew/shift/TT: 61.322 ps (at most 60), u_sample_writer.sample[2]$_DFF_P_/CLK; 4 of 12442 pins over
    OPEN  mutants      1 of 2 items passed, 968 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    SIGNOFF FAIL kirkbean_corr (not signed off): 25 passed; failed: clocks; open: mutants

The four pins are the sample writer registers above. Every other check
passed: slack in both modes at SS, TT and FF, electrical (worst signal slew
279.4 ps at SS, limit 320), port register skew (37.9 ps, limit 48.9), grid and
IR drop (1.45%, 10.18 mV), DRC, LVS, routing, equivalence (rtl 7 of 7), gate
simulation, coverage and crossings. The tool set mutant 0 (tap 14's clock
gate held open) aside, where route-8's run counted it as a survivor, so the
draw reads 25 of 30.

.. list-table:: Sign-off figures (``build/signoff/full/report.json``)
   :header-rows: 1

   * - figure
     - route-9
     - route-8
   * - setup slack, ``func`` at SS
     - +13.66 ps
     - +8.8 ps
   * - hold slack, both modes, at SS, TT and FF
     - +5.42, +4.19, +5.02 ps
     - +21.7 ps at SS, +2.67 ps at FF
   * - clock pin slew at TT
     - 61.3 ps (4 pins over 60)
     - 48.5 ps
   * - clock skew of ``clk``
     - 74.9 ps
     - 101.9 ps
   * - cell area, die
     - 10,088.8 um2, 35,047.0 um2
     - 11,731.7 um2, 38,601.6 um2
   * - cells synthesised, placed
     - 63,606, 71,219
     - 73,774, 80,996
   * - wire length
     - 562,255 um
     - 640,078 um
   * - power at TT with macros
     - 41.33 mW (leakage 0.92 mW)
     - 42.71 mW (leakage 0.92 mW)

Worst paths
-----------

Setup, ``func`` at SS (``timing/func/SS/setup.rpt``): +13.66 ps from
``u_readout.pipe_bank[9]$_DFF_P_`` to ``u_stream_out.axis_tdata[114]$_SDFFE_PN0P_``,
the output mux of the stream, whose 886 ps of data path run through three
fan-out buffers and two of the weak cells (``OAI22xp33``, 139 ps, and
``INVxp33``, 151 ps). It was trial syn-t12's worst path at placement too.

Hold, ``func`` and ``shift`` at FF (``timing/func/FF/hold.rpt``,
``timing/shift/FF/hold.rpt``): +5.02 ps from
``u_tap_array.g_tap[8].u_tap.sum_i[12]$_DFF_P_`` to
``u_drain_buffer.sum_words[352]$_DFF_P_``, a scan hop. The same path is the
worst at TT (+4.19 ps) and SS (+5.42 ps).

The project's own scripts
-------------------------

``make signoff`` ran them after the sign-off run (2,004 s in all) and each
passed: the scan shift simulation of all 17 chains (12,438 flops), the
four-state reset check, the power script, the floorplan, layer and scan check
(0 failures, SLVT 19.7%, 14,000 of 71,219 cells) and the clock arrival report.

.. list-table:: Own scripts against release 1.0
   :header-rows: 1

   * - figure
     - route-9
     - route-8
   * - ``clk`` arrival at SS, min, mean, max (skew)
     - 354.9, 390.3, 429.8 ps (74.9)
     - 373.3, 423.2, 475.2 ps (101.9)
   * - ``clk`` arrival at FF (skew)
     - 213.8, 234.7, 264.3 ps (50.5)
     - 226.0, 255.1, 290.1 ps (64.1)
   * - power script, 16 channels, four, idle
     - 24.52, 7.82 (31.9%), 2.25 mW (9.2%)
     - 28.26, 8.83 (31.2%), 2.34 mW (8.3%)
   * - clock tree power at idle
     - 1.41 mW
     - 1.50 mW
   * - SLVT share
     - 19.7%
     - 9.6%

The idle share rose although idle power fell, because the full load fell
more. The tree adds no buffer at the full clock rate for balancing beyond the
three port register clock buffers of the tree stage.

Views and the release run
=========================

``make views`` took 1,166 s at two threads (route-8's views without the
derates, 470 s) and ``make check-views`` passed all 76 items in 59 s, every
model arc within 0.01 ps of the block's derated timing. The Liberty clock
tree paths are 320.9 to 409.5 ps at SS and 200.8 to 258.1 ps at FF for ``clk``.

The release run, ``signoff run signoff/kirkbean_corr.toml --release -j 5``,
started ten minutes after ``make signoff`` and ran beside it and the views.
It ended SIGNOFF FAIL in 1,796 s with 26 checks passed, and clocks (the four
pins) and mutants failed; a release run allows nothing open::

    SIGNOFF FAIL kirkbean_corr (not signed off): 26 passed; failed: mutants, clocks

Open after this run
===================

* The four sample writer clock pins. Commit ee44350 changes the clock pin
  split so that the slowest pins of a leaf move without a gap; a dry run on
  this run's databases picks the leaf at the tree stage (5 of 7 sinks, 68.8
  ps on placement estimates against the split's 40) and on the route's
  extraction (4 of 7, 77.7 ps against 52). It has not been through a build.
  With it the wire ECO should not run, and the build would take about 1 h
  41 min.
* Hold cells, 3,459 against 2,100. Without the wire ECO's 563 the count
  would be 2,896.
* Mutants, 25 of 30, as before.
* Weak cells: the synthesis puts the kit's ``*xp*`` cells outside the taps and
  the rotator, and two of them sit on the worst setup path. Routing took
  less time than route-8's.
* Not measured: the share of hold cells on copies between differently gated
  branches, and the clock skew's part in the hold cells after routing.




