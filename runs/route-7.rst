=========================================================
Seventh pass: the block of the changed RTL (not finished)
=========================================================

Commit 6e679db changed the RTL for design review R20: the core now copies a
commit's epoch settings one cycle after its enables and ``run``. Every stage
runs again from synthesis, in a clean clone (commit 6e679db for the stages
up to routing, then bbff53a, whose later commits touch only the ECO's
scripts, the testbench and the documents) with ``make ... THREADS=11``.
This record gives what the run had reached when it was last read: the
ECO and its whole-block route. Nothing after that has finished, so none of
these figures is a sign-off figure.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - route-4 (RTL 297a287)
     - route-7 (RTL 6e679db)
   * - synthesis, cells (Yosys's statistics)
     - 73,628
     - 73,780
   * - standard cell area at the floorplan, scan flops
     - 10,601.2 um2 (48.0%)
     - 10,578.3 um2 (48.0%)
   * - placed design area
     - 18,237 um2
     - 18,272 um2
   * - tree: cells added by setup and hold repair
     - 1 and 4,140
     - 7 and 3,916
   * - global route after repair: setup, hold (estimated)
     - -0.19 ps, -28.66 ps
     - 0.00 ps, -34.32 ps
   * - detailed route, violations
     - 0
     - 0
   * - detailed route, extracted: setup, hold
     - 0.00 ps, -30.35 ps
     - -33.86 ps (TNS -191.0), -34.62 ps (TNS -1,011.3)

The first detailed route of this run was killed by the kernel's
out-of-memory handler after 1,922 s, at 32.8 GB, while the sign-off run of
route-6 was running beside it, and was started again. The second took
3,808 s.

ECO
===

The ECO's repair on the routed block (``build/flow/reports/eco.txt``):
six clock drivers upsized and one clock net split for slew, four clock nets
split for register or macro clock pins (the state RAM's clock pin, 121.0 ps
at SS, among them), 21 scan enable nets split, 118 slew misses repaired
(152 buffers in 115 nets, 4 cells resized), no setup miss found, and 281
delay cells for 272 func hold endpoints and 3 for 3 in shift: 468
instances added, 912 nets changed. The repeater rule of commit a2a1d89 ran
for the first time and took six functional nets, each with its repeater
beside the driver::

    _007097_ driver 27.9 1 of 3 263.7 327.7
    _007140_ driver 26.6 1 of 3 307.3 318.0
    _013923_ driver 29.6 1 of 2 304.2 527.9
    net5501 driver 51.5 2 of 5 282.8 637.7
    u_totals_rmw.old_total\[79\] driver 0.0 1 of 1 299.1 440.2
    net6083 driver 23.8 1 of 2 257.8 611.7

The repair took 347 s and the whole-block route 3,304 s, with 0 violations.
On the ECO's own extraction (``build/flow/reports/eco.txt``) no pin is over
the slew limit and setup is met; hold misses by a few picoseconds, which is
what the swap stage is there for::

    After the ECO, extracted (func)
    wns max 0.00
    tns max 0.00
    worst slack min -7.15
    tns min -18.20
    After the ECO, extracted (shift)
    wns max 0.00
    tns max 0.00
    worst slack min -11.24
    tns min -11.24

Route-5 and route-6 left two slew misses each at this point (up to 343.2
ps); this one leaves none.

Not done
========

The threshold-voltage swaps, fill, GDS, the whole sign-off run, the
project's own scripts, the views and the release run have not run on this
block.
