===============================
Kirkbean-CORR integration notes
===============================

Kirkbean-CORR is delivered as a hard macro for the survey receiver SoC, which
places two instances, one per antenna. Each instance takes samples from its
antenna's decimator on the west edge, sends its packets and ``epoch_irq`` to
the DMA on the east edge, and sits on the register ring along its north edge.
Ports and registers are specified in the interface description.

Views
=====

``make views`` writes the views of the finished block into ``build/views``;
none of them is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Notes
   * - GDS
     - the routed macro with fill, streamed with the platform's layer map
   * - LEF abstract
     - pins, M1 to M7 obstructions, supply pins on the M9 straps. The abstract
       is written by OpenROAD's ``write_abstract_lef`` with occupied layers
       bloated; whether it leaves the reserved M7 stripes open has not been
       read yet.
   * - Liberty, SS, TT and FF
     - timing models of the macro in ``func``, each written in a timing session
       of its own so that the fast view does not take slow delays. The clock
       ports are driven by ``BUFx24_ASAP7_75t_L`` in the model, the
       strongest buffer, so that the port's driving cell is not counted into
       every arc. Paths through the SRAM macros rest on typical-only SRAM
       views and are estimates.
   * - Netlist
     - scan-inserted, 17 chains, from the final database
   * - SPEF
     - extracted parasitics of the macro from OpenROAD's extractor (sign-off
       extracts its own)
   * - SDC
     - one file per mode, ``func`` and ``shift``, written by the timer from the
       project's constraints after the tree: the port budgets name the
       register clock pin whose arrival they count from, so they serve the
       macro's own netlist, not a black-box abstract

Clocks and resets
=================

``clk`` (977.5 ps, 1.023 GHz) comes from the ADC's synthesizer, the same clock
as the decimator, and ``ring_clk`` (10 ns) from the ring. The two are
asynchronous, and the macro generates no clock of its own. In mode ``shift``
both run at 100 MHz.

``rst_n`` and ``ring_rst_n`` may be asserted and released asynchronously, and
each may be used alone. The domain's clock must run while its reset is low,
for at least four rising edges, because the resets below the synchronisers are
synchronous. A core reset alone cuts a packet in flight without
``axis_tlast``, so the DMA's stream reset should follow ``rst_n``. After a
core reset firmware sees core_reset_seen in STATUS, rewrites the channel state
and commits again.

Ring
====

``ring_node_id`` is a static strap, tied to a constant at the top and never
changed while the ring runs. It is not synchronised. Every node on a ring needs
its own number, so the two instances get different numbers when they share a
ring. The ring ports have a 4.5 ns budget on either side of the macro.

Routing and power
=================

One third of the M7 tracks over the macro is left to the top for the front-end
control and the second antenna's sample routes. The reserved part is a set of
evenly spaced vertical stripes, free of the macro's own routing and power vias,
and open in the abstract. The top may route M7 only there. M8 and M9 over the
macro carry the macro's power straps.

Power enters on the M9 straps. The macro meets its own IR-drop limit of 2% per
rail measured from those straps, and the top grid's drop adds to it, so the
chip's budget has to be shared between the two levels.

Port budgets
============

The macro is timed with 390 ps of external delay on the sample inputs (the
decimator abuts it), 490 ps on the stream, ``axis_tready`` and ``epoch_irq``
(the DMA is across the die) and 4.5 ns on the ring and scan ports. Every port
is timed with a ``BUFx4_ASAP7_75t_L`` driver and a 10 fF load. Outputs come
straight from flip-flops.

Scan
====

The chip's test controller drives ``scan_mode`` and ``scan_en`` and connects
the 17 chains on the south edge. Chains 0 to 15 are on ``clk`` and chain 16 on
``ring_clk``. ``scan_out`` is low unless ``scan_mode`` is high, so it can be
left unconnected in functional use.
