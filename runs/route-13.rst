=====================================================================
Thirteenth pass: clean rebuild of the release 1.1 candidate (unfinished)
=====================================================================

This run builds commit 2bdbf13 (RTL 6e679db), whose flow is that of run
route-10 (commit dc711c9), from a clean clone into an empty build folder
with ``make build/flow/final.gds THREADS=11``, so that ``make signoff``,
``make views``, ``make check-views`` and the ``--release`` run can be
recorded on the release 1.1 candidate. It had not finished when this record
was written: it was in the route stage's detailed route, and none of the
later runs had started. Its global placement and tree stage ran beside a CI
run of the same commit.

What it has shown so far
========================

* Synthesis gave the netlist of run route-12 byte for byte, and detailed
  placement the same database as route-12 (``cmp``), so the stages up to
  placement repeat exactly at 11 threads.
* The tree stage, as in route-10, moved 19 clock pins to a new leaf and
  placed 2,307 hold cells; the route stage's repair on global-route
  parasitics added 386 cells for slew and setup and 547 hold cells, as in
  route-10. Its first detailed-route pass left 23,729 violations.

.. list-table:: Stage times so far, ``build/flow/logs/times.txt`` (route-10 in brackets)
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis
     - 78 (68)
   * - floorplan, grid, scan flops
     - 32 (27)
   * - global placement with scan stitching (beside CI)
     - 559 (425)
   * - detailed placement
     - 102 (80)
   * - clock tree and its repair (partly beside CI)
     - 1,039 (797)
   * - global route, repair, detailed route
     - not finished when written (4,172)

The figures that this run was to record (sign-off, worst paths at SS and FF
in each mode, hold cells by class, views, their check, the release run and
the layout picture) are open.
