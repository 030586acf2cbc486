=============================================
Scan shift simulation and reset unknown check
=============================================

Two checks were added and run on the design at commit 6305d66: the scan shift
simulation of the gate-level netlist (``make scan-sim``, scripts/scan_flush.sh)
and the four-state reset check of the RTL (``make xcheck``, scripts/xcheck.sh).

Scan shift on the placed block
==============================

``make scan-sim`` writes a netlist from ``build/flow/place.odb``, builds the
cell models from the typical Liberty as the power script does, traces every
chain from ``scan_in`` through the SI pins to the AND with ``scan_mode`` in
front of ``scan_out``, and then simulates it in Icarus. With ``scan_mode`` and
``scan_en`` high and both clocks at 10 ns, the bench shifts a marker (11101000)
followed by 0011 repeated into all 17 chains at once. Each ``scan_out`` must
show the same sequence after exactly the traced number of shifts, inverted when
the chain holds an odd number of inversions (one for each SDFH, plus any
inverter on the scan path). The result is given in the table below. Every
chain passed, the trace found all 12,438 scan flops on exactly one chain, and
``scan_out`` stayed low for 32 shifts with ``scan_mode`` low.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
     - inversions
     - pattern back
   * - 0, 2, 5, 8, 10, 13
     - ``clk``
     - 724
     - 724 (flops only)
     - true, after 724 shifts
   * - 1, 3, 4, 6, 7, 9, 11, 12, 14, 15
     - ``clk``
     - 725
     - 725 (flops only)
     - inverted, after 725 shifts
   * - 16
     - ``ring_clk``
     - 844
     - 844 (flops only)
     - true, after 844 shifts

The run took 207 s on one thread, of which about 20 s went to the netlist,
20 s to the cell models, the trace and the Icarus build, and 165 s to the 908
shift cycles.

The script was also run on a trial clock-tree database built from an earlier
placement (12,485 scan flops, 1,977 BUFx12 clock buffers). It passed in 219 s
with chains of 727 and 728 flops on ``clk`` and 844 on ``ring_clk``. The cell
models have no delay, and the flop models update with nonblocking
assignments, so a zero-delay clock tree gives no race between a flop and the
next one in its chain.

Reset unknown check of the RTL
==============================

``make xcheck`` simulates the RTL in Icarus with the kit's model of
``ICGx1_ASAP7_75t_R``, which compiles there unchanged. Every register starts
unknown. Both reset pins fall 3 ns into the run with the clocks running
(``clk`` at 978 ps, ``ring_clk`` at 10 ns) and stay low for six ring cycles
(55 core edges). Samples arrive every tenth core cycle from the start. After
release the bench reads ID and STATUS over the ring, sends one frame for
another node, and then sets ``run`` with one block per epoch and commits, so
header-only packets and ``epoch_irq`` follow.

The specification puts the outputs at their reset values by the second rising
edge after the pin falls, and has a port take its first transfer at the fourth
rising edge after release. The bench checks ``axis_tvalid``, ``axis_tlast``,
``epoch_irq`` and ``scan_out`` at every core cycle, and ``ring_out_valid`` and
``ring_out_first``, at every ring cycle, from the second rising edge after each
pin falls to the end of the run, so every cycle after release is covered. It
also checks that the valid outputs and ``epoch_irq`` are 0 while the pin is
low. The run passed::

    XCHECK control outputs checked at 8053 core and 786 ring cycles, from the second edge after each reset pin fell
    XCHECK 8000 core and 782 ring cycles after release, 800 samples, 16 ring words out, 3 stream beats, 5427 cycles with epoch_irq
    DATA axis_tdata: 0 of 3 valid beats with unknown bits, 0 bits unknown at the end
    DATA ring_out_data: 0 of 16 valid words with unknown bits, 0 bits unknown at the end
    PASS reset values: axis_tvalid, axis_tlast, epoch_irq and ring_out_valid 0 in reset
    PASS control outputs known: axis_tvalid, axis_tlast, epoch_irq, scan_out, ring_out_valid, ring_out_first

The data outputs were known too, on every valid beat and word and at the end
of the run. They are reported and not failed, because the interface
description defines them only with their valid high. The run took 2 s.

The RTL needed no change for Icarus. Icarus prints a notice for 12 lines in
``corr_tap``, ``replica_gen`` and ``sequencer`` where an ``always_comb`` block
or a function uses a constant part-select, and makes such a block sensitive to
the whole vector. That costs run time and changes no result. Icarus 13 also
reports ``$isunknown`` of a concatenation of known one-bit nets as unknown, so
the bench tests a reduction XOR for ``x`` instead.

Each check failing once
=======================

Netlist with one scan enable broken. In a copy of the netlist of the placed
block, the SE pin of ``u_sequencer.last_switch[5]``, flop 300 of 724 in chain
5, was tied to ``1'b0``. The trace still passed, since it follows SI pins only,
and the simulation failed::

    scripts/scan_flush.sh <copy>/netlist.v <copy>/sim
    PASS trace chain 5: 724 flops, 724 inversions, true
    FAIL scan chain 5: 724 flops, pattern not seen at scan_out[5] in 908 shifts
    SCAN FAIL

with exit status 1. The other 16 chains passed.

Netlist with two scan inputs exchanged. In a second copy, the SI nets of flops
100 and 500 of chain 9 (``u_drain_buffer.snapshot[111]`` and
``u_totals_rmw.stage1_data[47]``) were exchanged. Chain 9 then runs from flop
99 straight to flop 500, and flops 100 to 499 form a loop that no port reaches.
The shift simulation of the shortened chain passed, and the trace failed::

    PASS trace chain 9: 325 flops, 325 inversions, inverted
    FAIL trace coverage: 12038 of 12438 scan flops on chains, 400 on none
    PASS scan chain 9: 325 flops, pattern back inverted after 325 shifts
    scan_flush: chains don't trace
    SCAN FAIL

with exit status 1.

RTL with one reset removed. A copy of rtl/ under build/ had the reset branch
of ``epoch_irq`` in ``readout`` removed. ``scripts/xcheck.sh <copy> <out>``
printed::

    FAIL core output unknown at 4.890 ns, core edge 2: axis_tvalid 0 axis_tlast 0 epoch_irq x scan_out 00000000000000000
    DATA ring_out_data: 2 of 16 valid words with unknown bits, 0 bits unknown at the end
    FAIL reset values: 53 samples in reset with a valid or epoch_irq not 0
    FAIL control outputs unknown: 2626 core and 0 ring samples
    XCHECK FAIL

and exited with 1. The two ring words with unknown bits are STATUS reads,
which carry the unknown interrupt level.

What is not covered
===================

No finished database exists yet, so the check has not run on
``build/flow/final.odb`` (``make scan-sim NETLIST_DB=build/flow/final.odb``).
Both clocks run in phase in the shift simulation, and capture cycles are not
simulated. The reset check runs with no channel enabled, so the tap array and
the totals path behind their clock gates stay idle, and the stream carries
header beats only.
