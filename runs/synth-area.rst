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
clocks, mode ``func``. Every netlist has the same 12,442 flop instance names
as release 1.0.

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
       design (committed)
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

The committed script runs one ABC pass with Yosys's own script and a 350 ps
target over all three Vt flavors. The rewriting steps in that script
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
   * - cells after synthesis
     - 73,780
     - 62,498
   * - synthesis area (um2)
     - 9,513.0
     - 8,511.3
   * - placed standard-cell area (um2)
     - 10,817.0
     - 9,835.4
   * - placed combinational area (um2)
     - 5,242.2
     - 4,386.2
   * - placed inverters (um2)
     - 403.7
     - 340.5
   * - timing repair buffers (um2)
     - 428.9
     - 373.9
   * - worst setup slack, SS (ps)
     - +10.9
     - +10.1
   * - SLVT share of cells after synthesis
     - 14.3%
     - 12.2%

The worst path of syn-t6 is the one of release 1.0. It starts at the
rotator's ``accumulate_first``, spends about 445 ps in six levels of repair
buffers that spread it over the 1,760 accumulator bits, and ends in a tap
accumulator. Global routing of the syn-t6 placement (no clock tree) uses
21.2% of M2 to M7 with no overflow.

The testbench's workload, four and idle runs pass at gate level on the placed
netlist of syn-t6 (``make power``). The power script gives 19.69 mW for 16
channels, 5.90 mW for four (29.9%) and 1.145 mW idle (5.8%) at TT, with
placement parasitics and ideal clocks.

What failed
===========

syn-t8 stopped at ``make pdn``: the outline derived from its smaller netlist
(225.288 x 160.920 um) leaves an M2 channel beside a totals bank that the grid
cannot repair (PDN-0179). It was not placed.

syn-t9 reaches 8,883.7 um2 but misses setup by 174 ps. The weak cells sit on
the ``accumulate_first`` fan-out (a NOR3xp33 alone takes 162 ps), the repair
leaves max slew violations of up to 43 ps, and SLVT rises to 27.6% of cells.
Global routing of it shows no overflow (22.5% of M2 to M7), but the pin
access of these cells in detailed routing is unchecked.

Open
====

The placed area of syn-t6 is 185 um2 above the 9,650 um2 that the 10,560 um2
finished target needs. No equivalence check was run between the netlists,
and nine of the testbench's twelve runs were not run at gate level. Hold (the
-12.26 ps is from ideal clocks, as in release 1.0), the shift mode, the clock
tree, routing and the finished area were not checked.
