===============================
Kirkbean-CORR integration notes
===============================

Kirkbean-CORR is a flat hard macro in ASAP7, 221.51 x 158.22 um, and the
survey receiver chip places two instances of it, one per antenna. Each
instance takes samples from its antenna's decimator on its west edge, sends its
packets and ``epoch_irq`` to the DMA on its east edge, sits on the register
ring along its north edge and has its scan pins on its south edge. Ports and
registers are described in the interface description, the design in the
specification.

These notes describe release 1.2, the block that run route-15 built from a
clean clone of commit f54d164, with that commit's RTL. The commits after
f54d164 change no input of the flow, and the sign-off run was made at commit
81a1086. Every figure below comes from run route-15 unless it names another.
The block is not signed off. It passed every sign-off check but mutants, and
it holds more hold cells and has more clock skew than release 1.1. None of
these changes the views. The misses and limits that matter to the chip are
listed under `Open items`_. Release 1.1 (run route-13, commit 2bdbf13, RTL
6e679db) has the same outline and pins. Release 1.0 (run route-8, commit
a8a1575) is 232.47 x 166.05 um. The figures of both are in their run
records.

Placement
=========

Both instances are placed in orientation N (R0). The LEF declares no
``SYMMETRY``, which marks the block as asymmetric, so N is the orientation it
allows. N is also the only orientation that keeps the pin sides. FN would put
the samples east and the stream west, FS would put the ring south, and S would
do both. The quarter turns would lay the M4 and M5 pins and the reserved M7
stripes across their layers' preferred directions.

.. list-table:: Signal pins in block coordinates (run route-15)
   :header-rows: 1
   :widths: 10 8 50 8 24

   * - Edge
     - Layer
     - Ports
     - Pins
     - Span (um)
   * - west
     - M4
     - ``clk``, ``rst_n``, ``smp_valid``, ``smp_i``, ``smp_q``
     - 11
     - y = 85.97 to 87.91
   * - east
     - M4
     - ``axis_tdata``, ``axis_tvalid``, ``axis_tlast``, ``axis_tready``,
       ``epoch_irq``
     - 132
     - y = 88.08 to 113.26
   * - north
     - M5
     - ``ring_clk``, ``ring_rst_n``, ``ring_node_id``, ``ring_in_*``,
       ``ring_out_*``
     - 74
     - x = 98.64 to 112.68
   * - south
     - M5
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 36
     - x = 109.20 to 115.94

The block needs no spacing of its own. Its cells, grid and obstructions stay
inside the outline, with the standard-cell rows 1.08 um inside the top and
bottom edges and 1.51 um inside the sides. M1 to M6 are
obstructed over the whole outline, so every pin is reached from outside it,
and the gap between the two instances is set by the pin access that the chip
needs on the facing edges. Side by side, the stream pins of one instance face
the sample and clock pins of the other, all of them timed at 1.023 GHz. One
above the other, the ring pins of the lower instance face the scan pins of the
upper one, and both groups have 4.5 ns budgets. We have not sized that gap.


Routing over the block
======================

The chip may route M7 over the block in seven reserved stripes, which carry
the front-end control and the second antenna's sample routes. Each stripe runs
the full height of the block (y = 0 to 158.22 um), is 10.55 um wide (about 165
tracks at the 64 nm M7 pitch) and holds no wire or via of the block. Together
they take 33.3% of the width at a pitch of 31.64 um.

.. list-table:: Reserved M7 stripes, open in the LEF (block coordinates, run route-15)
   :header-rows: 1

   * - Stripe
     - x from (um)
     - x to (um)
   * - 0
     - 10.55
     - 21.10
   * - 1
     - 42.19
     - 52.74
   * - 2
     - 73.84
     - 84.38
   * - 3
     - 105.48
     - 116.03
   * - 4
     - 137.12
     - 147.67
   * - 5
     - 168.77
     - 179.32
   * - 6
     - 200.41
     - 210.96

Everything else on M1 to M7 belongs to the block. On M8 the LEF obstructs only
the block's own straps, which run east to west in pairs every 30 um (``VSS`` at
y = 5.28 to 6.88 and ``VDD`` at 8.48 to 10.08 um, repeated 30, 60, 90 and 120 um
higher, and one more ``VSS`` strap at 155.28 to 156.88 um). On M9 the block's
straps are its supply pins, eight of each rail at a pitch of 31.64 um. The rest of M8 and M9 is open to the
chip. The block was timed with nothing above M7 and nothing in the stripes, so
the coupling of the chip's wires over it is seen only in the chip's own
extraction.


Views
=====

``make views`` writes the views of the finished block into ``build/views``,
and ``make check-views`` reads them back against the finished layout and its
own timing. None of them is kept in the repository. The set written from run
route-15 passed every item of that check (76 items).

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - View
     - File
     - Contents
   * - LEF abstract
     - ``kirkbean_corr.lef``
     - Class BLOCK, no ``SYMMETRY``. The 253 signal pins on M4 and M5 at the
       edges, and ``VDD`` and ``VSS`` as eight M9 straps each. Obstructions
       cover M1 to M6 whole, M7 around the reserved stripes and M8 on the
       block's straps. The pins are taken from OpenROAD's
       ``write_abstract_lef`` and the obstructions are written by our views
       script.
   * - Liberty, SS, TT and FF
     - ``kirkbean_corr_ss.lib``, ``kirkbean_corr_tt.lib``,
       ``kirkbean_corr_ff.lib`` and the same names ending in ``_early``
     - Timing models of mode ``func`` at 0.63 V and 100 C, 0.70 V and 25 C,
       and 0.77 V and 0 C, with the block's OCV derates (see `Timing
       models`_). The inputs have no driving cell and the outputs no load, so
       every arc starts at the pin and clock to output is a table over the
       load (2.9 to 184 fF). Setup and hold are single values. The main model
       of a corner has the late clock-to-output arcs and the ``_early`` model
       the early ones, and they are the same otherwise. The clock pins carry
       the block's minimum and maximum clock tree path. The scan pins have no
       arcs, because ``func`` holds them.
   * - SDC, ``func`` and ``shift``
     - ``kirkbean_corr_func.sdc``, ``kirkbean_corr_shift.sdc``
     - The block's constraints of each mode, written by the timer at TT. They
       stand alone (plain SDC, no project script, no absolute path) and keep
       the driver, the loads and the 5% derates. The port budgets name a
       register clock pin as reference pin, so the files time the block's
       own netlist with its SPEF, not the Liberty model.
   * - Netlist
     - ``kirkbean_corr.v``
     - Scan-inserted gate-level netlist of the finished block, with the six
       SRAM macros and the 17 chains.
   * - SPEF
     - ``kirkbean_corr.spef``
     - Parasitics of the finished block from OpenROAD's extractor. The
       sign-off run extracts its own.
   * - GDS
     - ``kirkbean_corr.gds``
     - The routed block with fill. The kit has no layout for the SRAM macros,
       so their cells are empty.
   * - Power
     - report of ``make power``
     - Standard-cell power at TT for idle, four and 16 channels from
       gate-level runs of the testbench on the finished block's extraction,
       by unit and by clock branch (see `Power`_).

Timing models
-------------

The models are written from the finished block by ``write_timing_model``, one
corner per session, with propagated clocks on the final extraction. That
command leaves out the derates of the constraints (0.95 early and 1.05 late on
cells and nets, 0.90 and 1.10 on the SRAM macros), and it builds clock to
output from the output buffer alone, without the wire from the buffer to the
pin. Release 1.0's models were therefore optimistic against the block's own
derated timing, by 25 to 36 ps on setup at SS for example (run route-8). Our
views script corrects every arc in the session that wrote it:

* Setup and hold get the difference between the block timed with and without
  the derates, worst path per port, edge and clock.
* Clock to output is the derated timer's arrival at each of the seven load
  points, with the port's wires read again after each load change. The late
  table comes from the longest paths and the early one from the shortest.
* Between two load points the timer's delay bends away from the straight line
  of the table by up to 2.1 ps (run views-derate), so the late table is raised
  and the early one lowered by the largest bend seen within each step.

For example, ``epoch_irq`` rising at SS into 184 fF was 983.2 ps in release
1.0's model and is 1049.8 ps in the late model (run views-derate). About 17 ps
of the difference is the port wire and the rest is the derates.

OpenSTA keeps only the first of two arcs of one kind between the same pins, so
the early clock-to-output arcs are in the ``_early`` model of each corner,
which must be read as the min library beside the main one::

    read_liberty -max kirkbean_corr_ss.lib
    read_liberty -min kirkbean_corr_ss_early.lib

The derates are in the models, so the chip must not derate the block's arcs
again. The header of each model lists the derates and the amounts added per arc
kind. The transition tables and the clock tree paths are
``write_timing_model``'s, without derates. The script stops if the block timed
without derates does not give the setup and hold of ``write_timing_model``, or
gives a shorter clock to output, because its figures would then come from other
paths than the model's.

``make check-views`` holds the models against the block's derated timing at
the SDC's 10 fF. The check fails an arc whose model is optimistic by more than
1 ps, or pessimistic by more than 5 ps. The margins below are model minus block
for setup, hold and late clock to output, and block minus model for early clock
to output, so a positive margin is on the safe side.

.. list-table:: Margin of the models against the block's derated timing, ps (run route-15)
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - Clock to output, late
     - Clock to output, early
   * - SS
     - 0.00
     - 0.00
     - 0.02 to 0.06
     - 0.00 to 0.02
   * - TT
     - 0.00
     - 0.00
     - 0.04 to 0.07
     - 0.00 to 0.01
   * - FF
     - 0.00
     - 0.00
     - 0.03 to 0.07
     - 0.00

The check compares ``smp_valid`` and ``axis_tready`` for setup and hold and
``axis_tdata[0]`` and ``epoch_irq`` for clock to output, on both edges.

Clocks and resets
=================

``clk`` comes from the ADC's synthesizer, the same clock as the decimator's,
at 1.023 GHz (977.5 ps). ``ring_clk`` comes with the register ring at 100 MHz
(10 ns) and is asynchronous to ``clk``. The block generates no clock, and every
signal between the two domains passes a synchroniser or a handshake inside it.
In mode ``shift`` both clocks run at 100 MHz. The block was closed with 30 ps
setup and 8 ps hold uncertainty on ``clk``, and 300 and 8 ps on ``ring_clk``.

The chip's tree balances the block's clock pins against the insertion delays
below. The register columns are the clock arrivals at the block's registers on
the finished block's extraction (``make clock-arrival``). The Liberty columns
are the minimum and maximum clock tree path (rising edge) of the models, and
they are what a chip tree tool reads. The port budgets count from a register
near the mean (see `Port budgets`_).

.. list-table:: Insertion delay, ps (run route-15)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Minimum
     - Mean
     - Maximum
     - Liberty minimum
     - Liberty maximum
   * - ``clk``
     - SS
     - 11,596
     - 351.4
     - 391.1
     - 444.2
     - 318.4
     - 421.8
   * - ``clk``
     - FF
     - 11,596
     - 203.3
     - 237.1
     - 285.9
     - 190.5
     - 279.6
   * - ``ring_clk``
     - SS
     - 846
     - 209.4
     - 231.1
     - 243.9
     - 182.3
     - 226.3
   * - ``ring_clk``
     - FF
     - 846
     - 126.6
     - 137.9
     - 149.5
     - 115.3
     - 143.6

The SRAM clock pins hang on the register tree and arrive at 392.8 to 405.9 ps
at SS and 233.1 to 245.0 ps at FF. The skew of ``clk`` over its registers is
92.8 ps at SS and 82.6 ps at FF, against 67.0 ps at SS in release 1.1. The
latest registers are the replica generator's secondary code registers behind
their clock gate. The skew stays inside the block, because the registers at
the ports arrive within 21.4 ps of the mean at SS in ``func``.

``rst_n`` and ``ring_rst_n`` are active low. Each is asserted asynchronously
and released through a two-flop synchroniser of its own domain, and each can be
used alone. Below the synchronisers the resets are synchronous, so the domain's
clock must run while its reset is low, for at least four rising edges. After
the release a port takes its first transfer at the fourth rising edge.
Because the release is synchronised inside, the chip needs no timing relation
between a reset and the block's clocks in ``func``. The setup arcs that the
Liberty models show on ``rst_n`` and ``ring_rst_n`` only carry the block's
internal bound from the pin to the synchronisers.

.. list-table:: One reset alone, at the ports
   :header-rows: 1
   :widths: 22 39 39

   * - Ports
     - ``rst_n`` low
     - ``ring_rst_n`` low
   * - ``smp_*``
     - ignored, and the sample buffer starts again at block 0 with the first
       sample after the release
     - unaffected
   * - ``axis_*``, ``epoch_irq``
     - ``axis_tvalid``, ``axis_tlast`` and ``epoch_irq`` fall, and a packet in
       flight is cut without ``axis_tlast``
     - unaffected, and a packet in flight completes. The default commit that
       follows the reset stops the work at the next block.
   * - ``ring_*``
     - the ring node keeps working and refuses commits until the core is
       back. STATUS shows core_reset_seen.
     - ``ring_out_valid`` is 0, ring input is ignored and a frame in flight is
       dropped

Because a core reset alone cuts a packet, the DMA's side of the stream must be
reset with ``rst_n`` so that it drops the partial packet. After a core reset
firmware rewrites the channel state and commits again. Since release 1.2 a
posted state access cut by a core reset ends with its real result when the
core finished it and its acknowledge reached the ring first, and with
access_error otherwise (see Where requests meet in the interface
description). A second core reset that ends within a few ring cycles of the
first one's release can leave core_reset_seen unset, so the chip's reset
control should not pulse ``rst_n`` twice in quick succession.


Port budgets
============

Every input is timed with a ``BUFx4_ASAP7_75t_L`` driving it and every output
with a 10 fF load. The external delays count from the clock arrival at a
register near the mean of the block's tree, which the SDC names as reference
pin, and every minimum delay is 0. A chip tree balanced to that mean can use
them directly as budgets between its registers and the block's pins. Every
output except ``scan_out`` comes straight from a flip-flop through its output
buffer.

.. list-table:: External delays (constraints of both modes)
   :header-rows: 1
   :widths: 42 12 10 16 20

   * - Ports
     - Clock
     - Direction
     - Maximum
     - Mode
   * - ``smp_valid``, ``smp_i``, ``smp_q`` (the decimator abuts the block)
     - ``clk``
     - in
     - 390 ps
     - ``func``
   * - ``axis_tready`` (the DMA is across the die)
     - ``clk``
     - in
     - 490 ps
     - ``func``
   * - ``axis_tdata``, ``axis_tvalid``, ``axis_tlast``, ``epoch_irq``
     - ``clk``
     - out
     - 490 ps
     - ``func``
   * - ``smp_*``, ``axis_*``, ``epoch_irq``
     - ``clk``
     - in, out
     - 4.5 ns
     - ``shift``
   * - ``ring_node_id``, ``ring_in_valid``, ``ring_in_first``,
       ``ring_in_data``
     - ``ring_clk``
     - in
     - 4.5 ns
     - both
   * - ``ring_out_valid``, ``ring_out_first``, ``ring_out_data``
     - ``ring_clk``
     - out
     - 4.5 ns
     - both
   * - ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``
     - in, out
     - 4.5 ns
     - ``shift``
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``ring_clk``
     - in, out
     - 4.5 ns
     - ``shift``
   * - ``rst_n``, ``ring_rst_n``
     - own domain
     - in
     - 4.5 ns
     - ``shift``

In ``func`` the scan pins are held at 0 and the raw resets are bounded inside
the block to one core period from the pin to their synchroniser, with no hold
check. ``ring_node_id`` is a static strap, tied at the top and never changed
while the ring runs, and it is not synchronised. The two instances need
different numbers when they share a ring.


Power
=====

Power enters on the M9 straps, which are the supply pins. Each is 1.6 um wide
and runs from y = 1.07 to 157.15 um, and the chip's grid joins them from above.

.. list-table:: M9 supply pins, left edge x in um (run route-15)
   :header-rows: 1
   :widths: 10 90

   * - Pin
     - Straps
   * - ``VSS``
     - 2.83, 28.44, 60.09, 91.73, 123.38, 155.02, 186.66, 218.31
   * - ``VDD``
     - 6.03, 31.64, 63.29, 94.93, 126.58, 158.22, 189.86, 211.48

The specification limits the static IR drop to 2% per rail (14 mV of 0.7 V),
measured from the M9 pins, with these macro powers: 2.0 mW for each of the four
``fakeram_256x128`` totals banks, 1.5 mW for the ``fakeram7_64x256`` state RAM
and 1.0 mW for the ``fakeregfile_128x64`` sample RAM. The block's own worst
drop is 1.44% (10.1 mV) on VDD and 1.42% (9.9 mV) on VSS in sign-off,
at the sample RAM. The drop of the chip's grid up to the M9 pins adds to it, so
of a 2% chip limit 0.56% (3.9 mV) is left for the top. The sign-off run puts
the whole block with its macros at 39.99 mW at TT.

.. list-table:: Standard-cell power at TT on extraction, power script (release 1.2 run route-15, release 1.1 run power-2)
   :header-rows: 1

   * - Load
     - Channels
     - Release 1.2 (mW)
     - Share
     - Release 1.1 (mW)
     - Share
     - Specification's limit
   * - full load
     - 16
     - 23.91
     - 100%
     - 25.99
     - 100%
     -
   * - four channels
     - 4
     - 7.19
     - 30.05%
     - 8.45
     - 32.49%
     - 35%
   * - idle, samples flowing
     - 0
     - 1.59
     - 6.67%
     - 2.58
     - 9.94%
     - 15%

The power script runs the testbench on the finished netlist and reads the
activity at TT with the finished block's own extraction (``final.spef``).
Release 1.1 is given on the same basis, from its finished block of run
route-13. Release 1.2 draws 61.7% of release 1.1's idle power, 85.1% of its
four-channel power and 92.0% of its 16-channel power, and both ratios are
within the limits. The clock trunk above the gates runs at the full rate in
every workload and takes 1.02 mW in each (release 1.1: 1.59 mW), which is
most of the idle power. The release 1.1 hand-off quoted power with parasitics
estimated from placement, which is lower than on extraction (run record
"Power of release 1.1 on its own extraction").


Scan
====

Scan uses mux-D flops (``SDFH``), which have only a QN output, so the data
inverts at every flop and a chain of odd length returns its pattern inverted.
The 12,438 scan flops form 17 chains, stitched again by clock
leaf after the clock tree. The four reset synchroniser flops are not scanned.

.. list-table:: Chains (run route-15, traced on the finished netlist and shifted in simulation)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - At ``scan_out`` after a full pass
   * - 0, 2, 5, 8, 10, 13
     - ``clk``
     - 724
     - true
   * - 1, 3, 4, 6, 7, 9, 11, 12, 14, 15
     - ``clk``
     - 725
     - inverted
   * - 16
     - ``ring_clk``
     - 844
     - true

The chip's test controller drives two controls:

* ``scan_mode``, held high through test. It bypasses the reset synchronisers so
  that ``rst_n`` and ``ring_rst_n`` drive the reset trees directly, forces
  every SRAM chip enable low and enables ``scan_out``, which is low otherwise.
* ``scan_en``, high while shifting. It selects the scan input of every flop and
  opens every clock gate.

For a 100 MHz shift the chip feeds ``clk`` from a 100 MHz test clock in place
of the synthesizer (the block has no clock multiplexer) and runs ``ring_clk``
at 100 MHz. No chain crosses between the clocks, so the two need no phase
relation for shifting. Each ``scan_in`` and ``scan_out`` pair connects to one
chain port of the test controller with the 4.5 ns budgets above, chain 16 on
``ring_clk``. With all chains shifting together a load takes 844 shifts
(8.44 us), set by chain 16. In functional use ``scan_mode`` and ``scan_en`` are
tied low, ``scan_in`` is held low as the ``func`` constraints assume, and
``scan_out`` can be left open.


Open items
==========

Release 1.2 passed every sign-off check but mutants. Setup, hold, recovery
and signal slew pass in both modes at SS, TT and FF, and removal in
``shift``. Those that concern the chip:

* The block's worst setup is +6.85 ps at SS and its worst hold +0.29 ps at
  FF, against +28.7 and +1.22 ps in release 1.1. That leaves less margin than
  before if the chip times the block flat from its netlist and SPEF. Flat
  timing at the top has not been run.
* The mutants check stands at 24 of 30 caught, where 26 are needed, and is a
  listed miss. It does not change the views.
* The block holds 3,458 hold cells (release 1.1: 2,854), and the skew of
  ``clk`` over its registers is 92.8 ps at SS (release 1.1: 67.0 ps). Both
  are inside the block and change no view. The skew shows in the insertion
  delays under `Clocks and resets`_.

Other limits of the hand-off:

* The SRAM macros have typical-only Liberty views, so paths through them at SS
  and FF are estimates (the block's own timing adds a 10% derate on them).
* The Liberty models cover ``func`` only. ``shift`` is timed at the chip with
  the netlist, the SPEF and the ``shift`` SDC.
* The power figures come from gate-level runs without cell delays, so
  glitch power is left out. The SRAM macros' power in the sign-off total and
  the IR drop is an estimate.
* No test patterns have been generated. Only the shift of every chain has been
  simulated.
* The views have been read back by our own check only, not yet by a tool of
  the chip.
