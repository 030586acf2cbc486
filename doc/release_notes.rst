===========================
Kirkbean-CORR release notes
===========================

Release 1.1
===========

Release 1.1 has not gone out. Its candidate block, run route-9 from commit
51f8986, meets the area target but missed sign-off's clock pin slew limit by
1.3 ps on four registers, so its sign-off run ended SIGNOFF FAIL with 25
checks passed, clocks failed and mutants open. The flow change that moves
those pins (commit ee44350) has not been through a build. Release 1.0 stays
the current release.

Release 1.1 is release 1.0's function, clock, modes and targets in less area,
built by a flow that routes the block once. The RTL is the same (6e679db), as
are ``FINE_TAPS`` (40) and the testbench.

What changed
------------

- Synthesis maps with Yosys's own ABC script and a 350 ps target instead of
  the stock delay script, whose sizing took the longest path as its target
  everywhere. The taps, the tap array and the rotator are mapped first with
  the platform's cell list, and the rest of the logic may use the kit's weak
  ``*xp*`` and ``*x1p*`` cells (record "Synthesis area recovery").
- The tree stage moves every register or macro clock pin that the tree
  builder leaves on a trunk net, so the clock pin stage of release 1.0 and
  its whole-block route are gone. Hold is repaired there without a margin.
- The route stage repairs slew, setup and hold on global-route parasitics
  with margins measured against sign-off's extraction of release 1.0, and
  routes the block once. The swap stage follows, and the wire ECO runs only
  when the swaps leave a miss.
- The Liberty models carry the 5% OCV derates and the port wires, with an
  early library per corner for hold, and ``make check-views`` fails on a model
  that is optimistic by more than 1 ps against the block's derated timing.
  Release 1.0's models fail it.

What it gained
--------------

.. list-table:: Release 1.1 candidate (run route-9) against release 1.0 (run route-8)
   :header-rows: 1

   * - figure
     - route-9
     - route-8
   * - standard-cell area (sign-off)
     - 10,088.8 um2
     - 11,731.7 um2
   * - die
     - 221.51 x 158.22 um (35,047.0 um2)
     - 232.47 x 166.05 um (38,601.6 um2)
   * - cells synthesised, in the finished block
     - 63,606 and 71,219
     - 73,774 and 80,996
   * - hold cells
     - 3,459
     - 4,200
   * - clock skew of ``clk`` (sign-off)
     - 74.9 ps
     - 101.9 ps
   * - setup at SS, worst hold
     - +13.7 ps, +4.2 ps (TT)
     - +8.8 ps, +2.67 ps (FF)
   * - power at TT with macros (sign-off)
     - 41.33 mW
     - 42.71 mW
   * - build time at 11 threads
     - 2 h 54 min (two detailed routes)
     - 4 h 34 min (three)
   * - Liberty models against the block's derated timing
     - within 0.01 ps
     - optimistic by up to 39 ps

Known limitations
-----------------

- Clock pin slew: 61.3 ps at TT on four sample writer registers, against
  60 ps. Commit ee44350 is the fix, not yet built.
- Hold cells: 3,459 against the release's target of 2,100.
- Mutants: 25 of 30 caught, against 26.
- The synthesis uses the kit's weak ``*xp*`` cells outside the taps and the
  rotator, which the platform keeps out to ease congestion. Route-9 routed
  with no violation in 54 minutes, 12 minutes less than route-8.

Release 1.0
===========

Release 1.0 is not signed off. It goes out with one listed miss: the mutants
check catches 24 of 30 mutants drawn from all modules, where sign-off's
bar is at least 85% (26 of 30). None of the survivors changes
a port in any cycle, so no run of the testbench, which may not look inside the
design, can tell them from the design; three attempts to catch them are
recorded in the pending list. The release run (``signoff run
signoff/kirkbean_corr.toml --release``) gave SIGNOFF FAIL with 27 checks passed and
mutants failed, in 2,254 s at 6 jobs (run route-8).

What is released
----------------

The hard macro built from commit a8a1575 (RTL 6e679db, the flow with the
clock pin patch after the ECO), by ``make signoff`` in a clean checkout, as
run route-8. The hand-off views are written by ``make views`` from that block
and read back by ``make check-views``; they are described in the integration
notes. The figures below come from run route-8.

- Sign-off (``make signoff``): SIGNOFF OPEN, 26 checks passed, mutants
  open on its pending row. Setup +8.8 ps at SS in ``func``; hold +2.67 ps at
  FF in both modes; removal +48.3 ps at FF in ``shift``; clock pin slew 48.5
  ps at TT, none over 60 ps; signal slew 269.6 ps at worst, none over 320
  ps; port register skew 42.5 ps at SS against 48.9 ps; static IR drop
  1.43% (9.99 mV); DRC, LVS and routing clean.
- Size: 73,774 cells synthesised, die 232.47 x 166.05 um (38,601.6 um2),
  standard-cell area 11,732 um2, 42.71 mW for the whole block at TT on the
  workload run.
- Function: the twelve testbench runs pass on RTL and on the synthesised
  and final netlists; burst 137 cycles, channel switch 10 cycles; coverage
  97.67% of lines and 97.70% of branches; mutants 24 of 30 (all modules)
  and 17 of 20 (control logic).
- Power script, standard cells at TT: idle 2.34 mW (8.3% of the
  16-channel load, limit 15%), four channels 8.83 mW (31.2%, limit 35%), 16
  channels 28.26 mW.
- Views: ``make check-views`` passes 49 items.

Changes since the block of run route-6
--------------------------------------

- RTL 6e679db: the core copies a commit's epoch settings one cycle after its
  enables and ``run`` (design review, R20). A commit applied in the cycle in
  which the sequencer started an epoch gave that epoch the old enables with
  the new settings and configuration number.
- The ECO splits clock nets for register and macro clock pins and gives
  wire-bound functional nets a repeater; a stage after it (``make
  eco-clock``) moves a register clock pin left on a trunk net of the tree to
  a leaf net, and routes the block again.
- The sign-off configuration pairs the registers that synthesis merges,
  drops or renames by behaviour (``[[retimed]]``).

Known limitations
-----------------

- The mutants miss above.
- The SRAM macros have typical-only Liberty views, so paths through them at
  SS and FF are estimates (the block's own timing adds a 10% derate on
  them).
- The Liberty models cover ``func`` only and leave out the 5% OCV derates;
  ``shift`` is timed at the chip with the netlist, the SPEF and the
  ``shift`` constraints.
- The power script's activity comes from the testbench's runs and its
  parasitics are estimated from placement.
- No test patterns have been generated; only the shift of every chain has
  been simulated.
- The views have been read back by the project's own check only, not by a
  tool of the chip.
- The block's worst hold (+2.67 ps at FF) and setup (+8.8 ps at SS) leave
  little margin if the chip times the block flat from its netlist and SPEF.
