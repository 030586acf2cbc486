=========================
Synthesis area recovery
=========================

Release 1.0 was mapped with the stock delay-oriented ABC script. That script
has no delay target, so ABC sizes every cone for the longest path in the
design. These trials looked for a mapping that gives the area back while the
placed block still meets setup at SS. The RTL is that of release 1.0 with
``FINE_TAPS`` at 40, and only ``flow/synth.tcl`` changed between trials.

Every trial ran ``make place`` at three threads in a build folder of its own,
named after the trial. Synthesis area is Yosys ``stat`` without the macros
(7,454.92 um2). Placed area is ``report_design_area`` minus the macros, so it
includes tap cells and repair buffers. The slack is ``report_worst_slack -max``
on ``place.odb`` with the views and parasitics of ``flow/place.tcl``, ideal
clocks, mode ``func``. From syn-t3 on, every netlist has the same 12,442 flop
instance names as release 1.0. In syn-t1 and syn-t2 the twelve code ROM read
registers still had numbered names of their own.

Trials
======

.. list-table::
   :header-rows: 1

   * - trial
     - mapping
     - cells
     - synthesis area (um2)
     - placed area (um2)
     - worst setup slack (ps)
   * - route-8 (release 1.0)
     - delay script, Kogge-Stone adders, whole design
     - 73,780
     - 9,513.0
     - 10,817.0
     - +10.9
   * - syn-t1
     - delay script on the tap array, rotator, wipe-off and replica
       generator; Yosys's script without a target, RVT and Brent-Kung adders
       elsewhere
     - 67,319
     - 8,989.1
     - 10,567.2
     - -555.7
   * - syn-t2
     - as syn-t1, with the wipe-off and replica generator moved to the
       second pass
     - 69,794
     - 9,308.9
     - 10,874.6
     - -541.9
   * - syn-t3
     - as syn-t1, second pass with a 600 ps target
     - 68,793
     - 9,099.2
     - 10,553.9
     - -587.7
   * - syn-t4
     - delay script on the rotator and the tap accumulate only, the rest as
       syn-t3
     - 70,087
     - 9,331.0
     - 10,807.6
     - -569.5
   * - syn-t5
     - Yosys's script at 350 ps over all Vt on the syn-t1 units, the rest as
       syn-t3
     - 63,649
     - 8,593.9
     - 10,141.5
     - -565.9
   * - syn-t6
     - Yosys's script at 350 ps over all Vt, Kogge-Stone adders, whole
       design
     - 62,498
     - 8,511.3
     - 9,835.4
     - +10.1
   * - syn-t7
     - as syn-t5, second pass without AIG rewriting
     - 63,445
     - 8,597.1
     - 10,037.4
     - +8.9
   * - syn-t8
     - as syn-t6, Brent-Kung adders in the taps
     - 61,147
     - 8,420.3
     - not placed
     - not measured
   * - syn-t9
     - as syn-t6, with the kit's weak ``*xp*`` and ``*x1p*`` cells allowed
     - 61,953
     - 7,436.8
     - 8,883.7
     - -174.1
   * - syn-t10
     - taps and rotator first as in syn-t6, then the rest with the weak
       cells at 300 ps
     - 63,701
     - 7,866.6
     - 9,298.6
     - -92.4
   * - syn-t12
     - as syn-t10 at 350 ps, with the tap array's select lines mapped first
       too (committed)
     - 63,612
     - 7,854.0
     - 9,256.9
     - -48.9

Cause and fix
=============

Splitting the design by timing need (syn-t1 to syn-t5) failed on adders that
had not been counted as critical. Yosys's script recovers area up to the
longest path it sees, and with no target or a loose one it folds the four
33-bit totals adds and the 32-bit shape adds into ripple chains of MAJ cells.
ABC's own estimate for the second pass was 1,281 ps at a 600 ps target
(syn-t3), and placement put these paths 430 to 590 ps short. A pass without
the AIG rewriting keeps the adder structure and meets timing (syn-t7, +8.9
ps), but it gives back less area than a single tight pass.

One ABC pass with Yosys's own script and a 350 ps target over all three Vt
flavors (syn-t6) keeps setup met. The rewriting steps in that script
simplify the tap logic, and the target keeps the Kogge-Stone prefix trees
intact. Mapped on its own, a fine tap falls from 99.1 um2 with the delay script
to 60.4 um2, at ABC estimates of 580 and 386 ps. The target hardly matters for
area: the same tap maps to 60.42, 60.39 and 60.20 um2 at 350, 400 and 450 ps.
The twelve read registers of the replica generator's code ROMs have no named
wire, so the netlist writer numbered them with the rest of the netlist. The
script now gives them their release 1.0 names, which keeps the flop list
identical.

From ``reports/place.txt`` of syn-t6::

    Design area 17290 um^2 49% utilization.
      Timing Repair Buffer                   3511     373.93
      Inverter                               7778     340.46
      Sequential cell                       12442    4535.17
      Multi-Input combinational cell        38365    4386.23
    wns max 0.00
    worst slack min -12.26

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (route-8)
     - syn-t6
     - syn-t12
   * - cells after synthesis
     - 73,780
     - 62,498
     - 63,612
   * - synthesis area (um2)
     - 9,513.0
     - 8,511.3
     - 7,854.0
   * - placed standard-cell area (um2)
     - 10,817.0
     - 9,835.4
     - 9,256.9
   * - placed combinational area (um2)
     - 5,242.2
     - 4,386.2
     - 3,742.5
   * - placed inverters (um2)
     - 403.7
     - 340.5
     - 377.2
   * - timing repair buffers (um2)
     - 428.9
     - 373.9
     - 406.4
   * - worst setup slack, SS (ps)
     - +10.9
     - +10.1
     - -48.9
   * - SLVT share of cells after synthesis
     - 14.3%
     - 12.2%
     - 25.1%

The worst path of syn-t6 is the one of release 1.0. It starts at the
rotator's ``accumulate_first``, spends about 445 ps in six levels of repair
buffers that spread it over the 1,760 accumulator bits, and ends in a tap
accumulator. Global routing of the syn-t6 placement (no clock tree) uses
21.2% of M2 to M7 with no overflow.

The kit's weak ``*xp*`` and ``*x1p*`` cells, which the platform's dont_use list
bars, are smaller than the x1 and x2 cells of the same functions. The
committed script lets ABC use them outside the taps, the tap array's select
lines and the rotator (syn-t12), which brings the placed area to 9,256.9 um2,
14.4% below release 1.0. Its worst path runs from the readout's bank pipeline
into the stream output words at -48.9 ps, on the 5% bar.

From ``reports/place.txt`` of syn-t12::

    Design area 16712 um^2 49% utilization.
      Timing Repair Buffer                   4011     406.39
      Multi-Input combinational cell        38731    3742.54
    wns max -48.93
    tns max -49.05
    place6771/A                           320.00  462.52 -142.52 (VIOLATED)

The testbench's workload, four and idle runs pass at gate level on the placed
netlists of syn-t6 and syn-t12 (``make power``). The power script, at TT with
placement parasitics and ideal clocks, gives these figures.

.. list-table::
   :header-rows: 1

   * - run
     - 16 channels (mW)
     - four channels (mW)
     - idle (mW)
   * - syn-t6
     - 19.69
     - 5.90 (29.9%)
     - 1.145 (5.8%)
   * - syn-t12
     - 18.06
     - 5.49 (30.4%)
     - 1.168 (6.5%)

What failed
===========

syn-t8 stopped at ``make pdn``: the outline derived from its smaller netlist
(225.288 x 160.920 um) leaves an M2 channel beside a totals bank that the grid
cannot repair (PDN-0179). It was not placed.

syn-t9 reaches 8,883.7 um2 but misses setup by 174 ps. The weak cells sit on
the ``accumulate_first`` fan-out (a NOR3xp33 alone takes 162 ps), the repair
leaves max slew violations of up to 43 ps, and SLVT rises to 27.6% of cells.
Global routing of it shows no overflow (22.5% of M2 to M7), but the pin
access of these cells in detailed routing is unchecked. Keeping the weak cells
out of the taps and the rotator (syn-t10) still leaves the sideband select
lines of the tap array 92 ps short into the lane sums, three max slew
violations of up to 128 ps after the repair, and SLVT at 24.3% of cells. Its twin
syn-t11, with 350 ps for the rest, gave a byte-identical netlist because ABC
met neither target (559 ps by its own estimate), so it was stopped.

Open
====

syn-t12 is on the 5% bar with no margin, and its repair leaves max slew
violations on 12 pins, up to 143 ps, which release 1.0 and syn-t6 do not
have. Detailed routing, and with it the pin access of the weak
cells, was not run. Its SLVT share doubles to 25.1% of cells against the 32%
limit, and idle power rises by 2%. If any of these holds up the block, the script of syn-t6 (the
previous commit of ``flow/synth.tcl``) places at 9,835.4 um2 with setup met,
185 um2 above the 9,650 um2 that the 10,560 um2 finished target needs.

No equivalence check was run between the netlists, and nine of the
testbench's twelve runs were not run at gate level. Hold (about -12 ps from
ideal clocks in every trial, as in release 1.0), the shift mode, the clock
tree, routing and the finished area were not checked.
