=================================
Trial synthesis and FINE_TAPS
=================================

The first synthesis of the whole RTL was run with ``FINE_TAPS`` at its planned
value of 56, to size the tap array against the estimate of about 50,000
cells. It came out far above it, so ``FINE_TAPS`` was set to 40, the lowest
value the specification accepts and the one nearest 50,000 cells.

Both runs used ``flow/synth.tcl`` (``make synth BUILD=build/synth56`` and
``BUILD=build/synth40``) on the RTL of the commit that set ``FINE_TAPS`` to
40, with only the parameter's default changed. The counts are Yosys ``stat``
on the mapped netlist, macros included.

.. list-table::
   :header-rows: 1

   * - FINE_TAPS
     - cells
     - of which buffers
     - flip-flops
     - cell area (um2, macros included)
     - SLVT share
   * - 56
     - 88,027
     - 6,476
     - 13,273
     - 18,600
     - 8.8%
   * - 40
     - 72,731
     - 5,442
     - 11,355
     - 16,700
     - 9.7%

From the Yosys log at 56 taps::

    88027 1.86E+04 cells
    13273 3.87E+03   DFFHQNx1_ASAP7_75t_L
     8557  374.283   INVx1_ASAP7_75t_R

Each fine tap costs about 950 cells, so the estimate of 28,000 cells for the tap
array and the 50,000 total were optimistic. Two causes stand out. ASAP7
flip-flops with a scan twin have only an inverted output, which adds an
inverter to most of the 13,000 flops. The drain buffer, the totals pipeline
and the configuration copies hold about 6,000 flops that the unit
estimates did not count.

A later check showed that the synthesis script itself adds about 15,800 cells
at 40 taps: the delay-oriented ABC script was given its delay target on the
command line, where a script file never sees it, so ABC took the design's
longest path as its target and restructured everything else. The same RTL
mapped with Yosys's own ABC script came to 56,908 cells. A trial with that
script and a 600 ps target (66,120 cells) was 130 ps slower than the
delay-oriented script before placement, and one with the delay-oriented
script and the target written into it (72,339 cells) 100 ps slower, so
``flow/synth.tcl`` keeps the delay-oriented script. The ``-D`` that it passed
was dropped later, and the netlist came out byte for byte the same (73,628
cells with the RTL of the freeze). Removing the reset
from the 1,415 data flops that still had one (the configuration copies) saved
only 317 cells, because on an inverted-output flop the reset turns the input
inverter into a NAND2 and costs almost nothing.

What is still open: the design is at 72,731 cells against the estimated 50,000
(the specification's ceiling is 100,000). The synthesis script is the next
area step.
