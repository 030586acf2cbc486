=========================================
First placement: long paths in five units
=========================================

The first run of the flow through placement (``make place``, 4 threads) took
the RTL of commit 91119b3 (``FINE_TAPS`` 40) to a placed database in about 25
minutes. Timing was read at SS (0.63 V, 100 C) with 5% derates, 30 ps of
setup uncertainty, ideal clocks and placement parasitics.

From ``build/flow/reports/place.txt``::

    Design area 18787 um^2 51% utilization.
      Timing Repair Buffer                  14743    1310.13
    wns max -1051.63
    tns max -1032386.44

The endpoints were sorted by unit from ``report_checks -format end``:

.. list-table::
   :header-rows: 1

   * - unit
     - worst slack (ps)
     - failing endpoints
     - cause
   * - shape unit
     - -1,052
     - 99
     - 16 x 16 squarer in one stage
   * - tap array
     - -881
     - 1,235
     - select, sign, lane add and 20-bit accumulate in one cycle
   * - totals unit
     - -819
     - 128
     - 32-bit saturating add and its operands in one stage
   * - replica generator
     - -793
     - 93
     - code NCO chain mapped as a ripple of MAJ cells
   * - wipe-off
     - -592
     - 24
     - multiply, round and saturate in one stage
   * - configuration (ring and core sides)
     - -491
     - 990
     - handshake data not yet constrained in the SDC

Two causes sat under the table. The RTL put too much in one stage in four
units, and the synthesis script handed its delay target to a script file that
never reads it, so ABC mapped every path with slack for area up to the length
of the slowest one. The replica generator's path, 1.7 ns placed, mapped at
about 530 ps when synthesized alone.

The fixes were made at the cause. The shape unit keeps its squares and
products in carry-save form for one stage. The totals add has its own stage
and saturates on the way to the bank pins. The tap registers its lane sum, so
the accumulate stage is only the 20-bit add with clear. Wipe-off multiplies in
one stage and rounds in the next. The SDC bounds the configuration handshake
data with the same one-period maximum delay as the synchronisers. The
switch (10 cycles) and burst (137) did not change. The placement after these
fixes is recorded in "Placement after the pipeline fixes".

Not checked in this run: hold (no clock tree), routing, and the shift mode.
