====
Runs
====

One row per run that decided something. Slack is setup at SS in ``func``
unless a row says otherwise; hold is at FF. Each run has a record beside this
table.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth-56
     - 91119b3, FINE_TAPS 56
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 18,600 (88,027 cells)
     - Trial synthesis and FINE_TAPS
   * - synth-40
     - 91119b3
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16,700 (72,731 cells)
     - Trial synthesis and FINE_TAPS
   * - place-1
     - 91119b3
     - placement
     - -1,052
     - -1,032,386
     - not run
     - not run
     - not run
     - 18,787
     - First placement: long paths in five units
   * - place-2
     - 5c3f6f6
     - placement
     - +47
     - 0
     - not run
     - not run
     - not run
     - 18,288
     - Placement after the pipeline fixes
   * - route-1
     - 5c3f6f6
     - global route
     - 0 (SS, propagated clocks)
     - 0
     - -48
     - 0
     - not run
     - 19,972 (after the tree)
     - Clock tree and global routing, first pass

   * - route-2
     - 297a287
     - finished; whole sign-off run, FAIL
     - +21.5 (extracted by sign-off)
     - 0
     - -3.6 (func), -110 (shift, SS)
     - 0
     - 0
     - 19,346 (cell and macro area, sign-off)
     - Second pass: grid at the edges, scan by leaf, the ECO
   * - route-3
     - 297a287
     - finished; whole sign-off run, FAIL
     - +12.4 (extracted by sign-off)
     - 0
     - -0.12 (func), -102 (shift, SS)
     - 0
     - 0
     - 19,055 (cell and macro area, sign-off)
     - Third pass: padding behind the gates, delay cells, ECO
   * - route-4
     - 297a287
     - finished; whole sign-off run, FAIL
     - +5.7 (extracted by sign-off)
     - 0
     - +0.44 (func and shift, FF)
     - 0
     - 0
     - 19,185 (cell and macro area, sign-off)
     - Fourth pass: far sinks split, hold cells unshared, threshold swaps
   * - route-5, trial 1
     - 297a287
     - ECO and its route; stopped
     - -102.2 (ECO's extraction)
     - -789.6
     - -53.6 (func, FF)
     - not reported
     - 0
     - not measured
     - Fifth pass, two trials
   * - route-5, trial 2
     - 297a287
     - ECO and its route; stopped
     - -109.1 (ECO's extraction)
     - -3,171.8
     - -4.6 (func, FF)
     - not reported
     - 0
     - not measured
     - Fifth pass, two trials
   * - route-5
     - 297a287
     - finished; whole sign-off run, FAIL
     - +7.0 (extracted by sign-off)
     - 0
     - +0.61 (func and shift, FF)
     - 0
     - 0
     - 19,192 (cell and macro area, sign-off)
     - Fifth pass: wire-bound slew split at the ECO
   * - route-6
     - 297a287
     - finished; whole sign-off run, FAIL
     - +6.4 (extracted by sign-off)
     - 0
     - +0.69 (func and shift, FF)
     - 0
     - 0
     - 19,192 (cell and macro area, sign-off)
     - Sixth pass: repeaters on wire-bound functional nets
   * - route-7
     - 6e679db
     - finished; whole sign-off run, FAIL; then the clock pin patch, routed
     - +13.3 (extracted by sign-off)
     - 0
     - +2.70 (func and shift, FF)
     - 0
     - 0
     - 19,187 (cell and macro area, sign-off)
     - Seventh pass: the block of the changed RTL
   * - route-8
     - 6e679db
     - finished; whole sign-off run OPEN (mutants only); release run FAIL on mutants
     - +8.8 (extracted by sign-off)
     - 0
     - +2.67 (func and shift, FF)
     - 0
     - 0
     - 19,187 (cell and macro area, sign-off)
     - Eighth pass: the release block, built from a clean checkout
   * - syn-t6
     - 6e679db
     - placement
     - +10.1
     - 0
     - not run
     - not run
     - not run
     - 17,290
     - Synthesis area recovery
   * - syn-t12
     - 6e679db
     - placement
     - -48.9
     - -49.1
     - not run
     - not run
     - not run
     - 16,712
     - Synthesis area recovery
   * - cts-t1 to cts-t5
     - 6e679db
     - clock tree, on route-8's placement
     - -72.7 (cts-t5, after the stage's repair)
     - -7,128 (cts-t5)
     - +14.6 (cts-t5)
     - not run
     - not run
     - n/a (3,431 hold cells at the stage in cts-t5)
     - Clock tree trials: trunk clock pins and skew
   * - g5, g10
     - 6e679db
     - repair at global route, on route-8's placement with cts-t5's tree, its hold repaired without margin
     - 0 (g5), -22.3 (g10), global-route parasitics
     - n/a
     - +5.01 (g5), +9.79 (g10)
     - 0
     - not run
     - n/a (755 and 1,217 hold cells at the stage)
     - Ninth pass: the release 1.1 candidate, area recovery
   * - views-derate
     - 6e679db
     - views of route-8's block
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Run views-derate: timing models with the block's OCV
   * - route-9
     - 6e679db
     - finished; whole sign-off run FAIL (clock pin slew, 4 pins), release run FAIL
     - +13.7 (extracted by sign-off)
     - 0
     - +4.19 (func and shift, TT), +5.02 (FF)
     - 0
     - 0
     - 17,543.7 (cell and macro area, sign-off)
     - Ninth pass: the release 1.1 candidate, area recovery
   * - route-10
     - 6e679db (flow dc711c9)
     - finished; whole sign-off run FAIL (stale clock rows in the pending list; mutants open)
     - +28.7 (extracted by sign-off)
     - 0
     - +1.22 (func and shift, FF)
     - 0
     - 0
     - 10,020.3 (cell area, sign-off; 2,854 hold cells)
     - Tenth pass: the clock pin split without a gap
   * - hold-t1
     - 6e679db (flow fbaa951)
     - clock tree, on route-10's placement
     - 0.00 (after the stage's repair, placement estimates)
     - 0
     - -7.28
     - not run
     - not run
     - n/a (1,340 hold cells at the stage, route-10 2,307)
     - Tenth pass: the clock pin split without a gap
   * - route-11
     - 6e679db (flow fbaa951)
     - stopped in detailed route (machine out of memory)
     - n/a
     - n/a
     - n/a
     - 0
     - not run
     - n/a (about 2,055 hold cells before the detailed route)
     - Tenth pass: the clock pin split without a gap
   * - route-12
     - 6e679db (flow fbaa951)
     - swaps after the one detailed route; stopped in the wire ECO
     - +30.4 (route stage's extraction)
     - 0
     - -3.30 (after the swaps)
     - 0
     - 0 (detailed route)
     - n/a (2,055 hold cells before the wire ECO, which added 839)
     - Twelfth pass: hold misses slowed by threshold voltage at the tree stage
   * - route-13
     - 6e679db (flow 2bdbf13, as route-10)
     - finished, release 1.1; whole sign-off run OPEN (mutants), release run FAIL (mutants alone); views pass
     - +28.7 (extracted by sign-off)
     - 0
     - +1.22 (func and shift, FF)
     - 0
     - 0
     - 10,020.3 (cell area, sign-off; 2,854 hold cells)
     - Thirteenth pass: release 1.1, built from a clean checkout
   * - cts-g1
     - uncommitted draft (second gating level on three units)
     - tree stage
     - 0.00 (tree stage)
     - 0
     - n/a
     - n/a
     - n/a
     - n/a (clk skew 133.6 ps at SS)
     - Tree trials with a second gating level
   * - cts-g2
     - uncommitted draft (second level on two units)
     - tree stage
     - 0.00 (tree stage)
     - 0
     - n/a
     - n/a
     - n/a
     - n/a (clk skew 136.8 ps at SS)
     - Tree trials with a second gating level
   * - route-14
     - 3b35685 (copy of the working tree)
     - swaps after the one detailed route; wire ECO stopped, finish stage run for power
     - +5.98 (swap stage's extraction)
     - 0
     - +3.00 (after the swaps)
     - 0
     - 0 (detailed route)
     - 17,656 design area in the finish report (route-13: 17,621); 3,035 hold cells
     - Fourteenth pass: one gating level, power on extraction
   * - route-15
     - f54d164
     - finished, release 1.2; whole sign-off run OPEN (mutants), release run FAIL (mutants alone); views pass
     - +6.85 (extracted by sign-off)
     - 0
     - +0.29 (func and shift, FF)
     - 0
     - 0
     - 10,028.4 (cell area, sign-off; 3,458 hold cells)
     - Fifteenth pass: release 1.2 from a clean clone
   * - cts-c1
     - f54d164 (flow trial, not committed)
     - tree stage on route-15's placement
     - 0.00 (tree stage)
     - 0
     - n/a
     - n/a
     - n/a
     - n/a (2,185 hold cells, clk skew 75.4 ps at SS)
     - Fifteenth pass: release 1.2 from a clean clone
   * - cts-c2
     - f54d164 (flow trial, not committed)
     - tree stage on route-15's placement
     - 0.00 (tree stage)
     - 0
     - n/a
     - n/a
     - n/a
     - n/a (2,418 hold cells, clk skew 63.1 ps at SS)
     - Fifteenth pass: release 1.2 from a clean clone

The power script's run on place-2 is recorded in "Standard-cell power on the
placed block": idle 5.6% and four channels 29.6% of the 16-channel load.

The power script's runs on route-13's finished block, with placement estimates
and with the block's own extraction, are recorded in "Power of release 1.1 on
its own extraction": on extraction idle is 2.58 mW (9.94%), four channels
8.45 mW (32.49%) and 16 channels 25.99 mW. Run route-14's finished block gave
1.56 mW (6.45%), 7.22 mW (29.89%) and 24.15 mW on the same basis.

Release 1.1 (built again from commit 2bdbf13, the same block as route-13) and
release 1.2 (route-15) are compared unit by unit and branch by branch in
"Power of release 1.1 and release 1.2 on extraction": idle 2.58 and 1.59 mW,
four channels 8.45 and 7.19 mW, 16 channels 25.99 and 23.91 mW; the trunk
above the gates 1.59 and 1.02 mW in every workload.

The bench runs on a core reset swept across a posted state access are recorded
in "Bench: a core reset across a posted access": on the RTL of commit e6ddd67,
20 of 60 refused writes ended with access_done and six reads with another
word in ACCESS_DATA; on commit f54d164 none did.

The scan shift simulation and the reset check of the RTL are recorded in "Scan
shift simulation and reset unknown check": all 17 chains of the placed block at
commit 6305d66 shift correctly, and every control output is known from reset on.

Areas are cell area with the macros (7,455 um2) included.
