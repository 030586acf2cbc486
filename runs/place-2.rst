====================================
Placement after the pipeline fixes
====================================

This run took the RTL of commit 5c3f6f6 (pipelined shape unit, totals add,
tap lane sums and wipe-off, fine taps on the axis rotations only) through
``make place`` at 4 threads, with the SDC that bounds the configuration
handshake words. Timing is read at SS with 5% derates, 30 ps of setup
uncertainty, ideal clocks and placement parasitics, in ``func``.

From ``build/flow/reports/place.txt``::

    Design area 18288 um^2 49% utilization.
      Timing Repair Buffer                   3539     428.32
      Sequential cell                       12442    4535.17
    wns max 0.00
    tns max 0.00
    Startpoint: u_drain_buffer.next_word[0]$_SDFFE_PP0P_
    Endpoint: u_drain_buffer.drain_data[58]$_DFFE_PP_
              47.28   slack (MET)

.. list-table::
   :header-rows: 1

   * - figure
     - first placement
     - this run
   * - worst setup slack, SS, func (ps)
     - -1,052
     - +47
   * - total negative slack (ps)
     - -1,032,386
     - 0
   * - instances (taps included)
     - 87,644
     - 77,823
   * - timing repair buffers
     - 14,743
     - 3,539
   * - utilisation placed
     - 51%
     - 48.6%

The core is 229.4 x 163.9 um (1.40:1) at 48.0% at the floorplan. The
floorplan check (``make check-floorplan``) passes all 45 items: macro
orientations and edges, 9.0 um bank channels, pin sides, signal layers M2 to
M7, seven M7 stripes covering 33.3% of the width with no supply shape inside,
M8 and M9 strap pitches of 30.0 and 33.2 um, SLVT at 11.8% of cells, and 17
scan chains (16 of 724 or 725 flops on ``clk``, one of 844 on ``ring_clk``).

The worst path now runs from the drain buffer's word counter through its
fan-out buffers to the output word mux (about 380 ps of buffering). The
broadcast into the tap array follows at +85 ps. Both are left to the repair
after the clock tree.

Not checked in this run: hold (the -12.6 ps at FF comes from ideal clocks,
into the totals bank write data), the shift mode's slack, routing and power.
