=====================================================
Run views-derate: timing models with the block's OCV
=====================================================

This run writes the hand-off views again from route-8's finished block
(release 1.0, commit a8a1575) with the views script of this change, and holds
both release 1.0's models and the new ones against the block's derated timing
with the new check of the views. The release's layout, extraction and
constraints are unchanged.

Cause
=====

Release 1.0's Liberty models were optimistic in three ways:

* ``write_timing_model`` takes the derating factors out of the constraints
  while it times the block, and no option of the command brings them back.
  In a trial session on route-8's block, models written with the derates of
  the constraints, with a late derate of 1.5 and with no derate at all were
  identical byte for byte, while the timer's arrival at ``epoch_irq`` went
  from 744 to 1095 ps between no derate and 1.5.
* Its clock-to-output tables are built from the output buffer alone, without
  the wire from the buffer to the pin. At SS and 184 fF, ``epoch_irq`` rising
  is 983.2 ps in the model and 999.8 ps in the block without derates.
* Each output had one clock-to-output table, taken from the longest paths,
  which a chip uses for hold as well.

Fix
===

After ``write_timing_model`` the liberty session of each corner now times
the block itself (``flow/model_derates.tcl``). Setup and hold get the
difference between the block with and without derates, for every port, edge
and clock, and the script stops if the block without derates does not give
the model's own value to 0.05 ps. Clock to output is the derated timer's
arrival at the seven load points and at a quarter, half and three quarters of
every step, late from the longest paths and early from the shortest. The
tables are moved by the largest bend between the points, up for late and down
for early.

Two workarounds were needed. A ``set_load`` after the first timing update
leaves the port's net without its parasitics (at 10 fF the timer gave 759.46
ps instead of 760.31 ps for ``epoch_irq``), so the output nets are written to
a SPEF of their own and read again with ``read_spef -increment`` after every
load change. OpenSTA keeps only the first of two clock-to-output arcs between
the same pins: in a small chip netlist around the model it took the first arc
for both setup and hold, whichever came first. The early arcs therefore go
into ``kirkbean_corr_<corner>_early.lib``, read with ``read_liberty -min``.
With the two libraries read that way the same netlist took the late arc for
setup and the early one for hold.

``scripts/check_views.tcl`` now holds every arc against the block's derated
timing at the SDC's 10 fF and fails it if the model is optimistic by more
than 1 ps or pessimistic by more than 5 ps. The safe side of each arc kind is
written once in the check. Late clock to output is read from the main model,
early from the ``_early`` one, and setup and hold from both. The check also
times TT now, and it lists and reads the three early models. Every other item
is as before.

Results
=======

``make check-views`` on a copy of release 1.0's views fails with 53 failures.
Some of its lines::

    FAIL view files: 12 expected, missing or empty: kirkbean_corr_ss_early.lib kirkbean_corr_tt_early.lib kirkbean_corr_ff_early.lib
    FAIL arc ss setup axis_tready rise: model -62.73 ps, block with derates -26.87 ps, margin -35.86 ps; without derates -62.73 ps
    FAIL arc ss hold smp_valid fall: model 229.57 ps, block with derates 256.46 ps, margin -26.89 ps; without derates 229.57 ps
    FAIL arc ss clock_to_output_max epoch_irq rise: model 759.47 ps, block with derates 798.32 ps, margin -38.86 ps; without derates 760.31 ps
    FAIL arc ss clock_to_output_min epoch_irq rise: no early model
    FAIL check_views: 53 failures

To see the early arcs fail on their figures, the check was run once more with
release 1.0's models copied in as the early ones (49 failures), for example::

    FAIL arc ss clock_to_output_min epoch_irq rise: model 759.47 ps, block with derates 701.00 ps, margin -58.47 ps; without derates 737.90 ps

On the views of this run the check passes, 76 lines against 49 for release
1.0 (both counts include the verdict line)::

    PASS arc ss setup axis_tready rise: model -26.87 ps, block with derates -26.87 ps, margin -0.00 ps; without derates -62.73 ps
    PASS arc ss clock_to_output_max epoch_irq rise: model 798.36 ps, block with derates 798.32 ps, margin +0.03 ps; without derates 760.31 ps
    PASS arc ss clock_to_output_min epoch_irq rise: model 701.00 ps, block with derates 701.00 ps, margin +0.00 ps; without derates 737.90 ps
    PASS check_views: 0 failures

.. list-table:: Margin against the block's derated timing at 10 fF, ps (positive is safe)
   :header-rows: 1

   * - Corner
     - Arc kind
     - Release 1.0
     - This run
   * - SS
     - setup
     - -35.86 to -24.93
     - 0.00
   * - SS
     - hold
     - -26.89 to -22.83
     - 0.00
   * - SS
     - clock to output, late
     - -38.86 to -29.02
     - +0.02 to +0.07
   * - SS
     - clock to output, early
     - -58.47 to -47.93
     - 0.00
   * - TT
     - setup
     - -26.61 to -18.50
     - 0.00
   * - TT
     - hold
     - -19.59 to -17.30
     - 0.00
   * - TT
     - clock to output, late
     - -27.54 to -21.56
     - +0.04 to +0.07
   * - TT
     - clock to output, early
     - -40.99 to -33.96
     - 0.00
   * - FF
     - setup
     - -21.53 to -14.93
     - 0.00
   * - FF
     - hold
     - -17.17 to -14.16
     - 0.00
   * - FF
     - clock to output, late
     - -21.32 to -17.28
     - +0.03 to +0.07
   * - FF
     - clock to output, early
     - -30.67 to -26.24
     - 0.00 to +0.01

The setup and hold margins are within 0.005 ps of zero, the rounding of the
model's values. The early column of release 1.0 is its single table read as
the early one.

.. list-table:: Amounts added to ``write_timing_model``'s values over all ports and loads, ps (headers of the models)
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - Clock to output, late
     - Clock to output, early
     - Bend, late
     - Bend, early
   * - SS
     - +15.06 to +35.86
     - +15.26 to +26.89
     - +15.29 to +66.64
     - -59.32 to -22.74
     - up to +2.08
     - down to -1.47
   * - TT
     - +11.04 to +26.61
     - +11.21 to +19.59
     - +11.29 to +51.30
     - -41.05 to -12.22
     - up to +2.12
     - down to -1.48
   * - FF
     - +8.78 to +21.53
     - +8.91 to +17.17
     - +8.99 to +42.97
     - -30.75 to -5.69
     - up to +2.10
     - down to -1.47

Run times
=========

Both targets ran on two cores (``taskset``), with ``THREADS=2``; the check's
three timing sessions share those cores.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.0 (route-8)
     - This run
   * - ``make views``
     - 470 s
     - 1,436 s (SS 419, TT 440, FF 454, constraints 123)
   * - ``make check-views``
     - 97 s
     - 123 s on this run's views, 124 s on release 1.0's

Most of a liberty session now goes into timing the block at 25 loads, each
after a fresh read of the output nets.

Not checked
===========

- The check samples four ports at 10 fF. The other ports and loads rest on
  the script's own measurements and its 0.05 ps agreement test.
- The transition tables are still ``write_timing_model``'s, without the port
  wire, so the slew at a pin under a large load is somewhat low.
- The clock tree paths carry no derate. OpenSTA subtracts them from the
  block's arcs at the chip (it reports them as macro clock tree delay), and
  how that combines with the derated arcs has not been worked out.
- The two libraries per corner have been read by OpenSTA only, not by a tool
  of the chip.
- The sign-off command was not run on this change.
