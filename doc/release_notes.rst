===========================
Kirkbean-CORR release notes
===========================

Release 1.2
===========

Release 1.2 keeps release 1.1's function, clock, modes, ``FINE_TAPS`` (40)
and outline, and cuts the power of the clock trunk, which runs at the full
rate in every workload. It also holds the result of a posted state access
and the status word through a core reset. It is not signed off. It goes out
with three listed misses: the mutants bar (24 of 30 caught, against 26),
3,458 hold cells against release 1.1's 2,854, and a clk skew of 92.8 ps
against 67.0 ps. The release run (``signoff run signoff/kirkbean_corr.toml
--release``) gave SIGNOFF FAIL with 27 checks passed and mutants failed, in
1,600 s at 6 jobs (run route-15).

What is released
----------------

The hard macro built from commit f54d164 by ``make build/flow/final.gds
THREADS=11`` in a clean checkout with an empty build folder, as run
route-15, with the views of ``make views`` on that block. The commits after
f54d164 change the testbench, the documents and the sign-off configuration,
and no flow input. The figures below come from run route-15.

- Sign-off (``make signoff`` at commit 81a1086): SIGNOFF OPEN, 26 checks
  passed, mutants open on its pending row. Setup +6.85 ps at SS in
  ``func`` and +665.7 ps in ``shift``; hold +0.29 ps at FF in both modes;
  clock pin slew 52.8 ps at TT; signal slew 307.7 ps at worst, none
  over 320 ps; port register skew 21.4 ps at SS in ``func`` against 48.9 ps;
  static IR drop 1.44% (10.1 mV); DRC, LVS and routing clean.
- Size: 63,535 cells synthesised and 71,062 in the finished block, die
  221.508 x 158.22 um as release 1.1, standard-cell area 10,028.4 um2, 39.99
  mW for the whole block at TT on the workload run.
- Function: the twelve testbench runs pass on RTL and on the synthesised and
  final netlists; burst 137 cycles, channel switch 10 cycles; coverage 97.75%
  of lines and 97.51% of branches; mutants 24 of 30 (all modules) and 17 of
  20 (control logic).
- Power script on the block's extraction, standard cells at TT: idle 1.59 mW
  (6.67% of the 16-channel load, limit 15%), four channels 7.19 mW (30.05%,
  limit 35%), 16 channels 23.91 mW.
- Views: ``make check-views`` passes 76 items; the models are within 0.07 ps
  of the block's derated timing, on the safe side.
- The project's own scripts in ``make signoff`` pass: every one of the 17
  chains shifts on the finished netlist, no control output is unknown after
  reset, the floorplan check finds no failure, and every register and macro
  clock pin is clocked.

What changed
------------

- The tap array's 88 per-tap gates, which all had the same two enables,
  become two array gates, so the full-rate trunk no longer reaches every
  tap. The accumulator gate's enable is a register of the tap array, loaded
  from the rotator's broadcast valid (design review R26). The sequencer's
  block, channel and figure registers and the configuration shadow's
  weights, access registers and status copy are gated by the conditions
  under which they are written. A lockstep check (``make gating``, in CI)
  runs the testbench with release 1.1's ungated units beside the gated ones
  and compares every output and gated register in every cycle.
- A posted state access cut by a core reset ends with its real result when
  the core finished it and its acknowledge reached the ring first, and with
  access_error otherwise. Before, a refused write could end with access_done
  and a read with another word in ACCESS_DATA (design review R30). The
  access refusal and the read register have no reset, and the status word is
  loaded only while ``core_alive`` is high. The core_reset run sweeps a core
  reset across 120 posted accesses.
- The power script reads the finished block's own extraction and stops on a
  net without parasitics, and breaks every workload down by unit and the
  clock network by branch. On that basis release 1.1 draws 2.58 mW idle,
  8.45 mW with four channels and 25.99 mW with 16.
- The interface description and the specification state the packet length,
  the header counts' timing, the status copies' lag (at most ten ring
  cycles), the active mask at block starts and the recovery after a ring
  reset exactly.
- A second gating level in front of the datapath's gates was tried and
  dropped: its tree stages doubled the clock skew (runs cts-g1 and cts-g2).

What it gained
--------------

.. list-table:: Release 1.2 (run route-15) against release 1.1 (run route-13), power on extraction
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.1
   * - idle, standard cells at TT
     - 1.59 mW, 6.67% (61.7%)
     - 2.58 mW, 9.94%
   * - four channels
     - 7.19 mW, 30.05% (85.1%)
     - 8.45 mW, 32.49%
   * - 16 channels
     - 23.91 mW (92.0%)
     - 25.99 mW
   * - clock trunk above the gates, every workload
     - 1.02 mW
     - 1.59 mW
   * - power at TT with macros (sign-off)
     - 39.99 mW
     - 41.34 mW
   * - standard-cell area (sign-off)
     - 10,028.4 um2
     - 10,020.3 um2
   * - setup at SS, worst hold
     - +6.85 ps, +0.29 ps (FF)
     - +28.7 ps, +1.22 ps (FF)
   * - hold cells
     - 3,458
     - 2,854
   * - clock skew of ``clk`` at SS
     - 92.8 ps
     - 67.0 ps
   * - build time at 11 threads
     - 1 h 29 min (one detailed route; a faster machine)
     - 2 h 52 min (one detailed route)

The power targets of the release (idle at most 70% and four channels at most
90% of release 1.1 on extraction, 16 channels not above it) are met. The
hold cells and the skew are not. The tree is balanced on placement
estimates, and on the routed block the array's registers arrive 28 ps
earlier and the generator's code registers up to 30 ps later than the tree
stage saw (run record "Fifteenth pass: release 1.2 from a clean clone").

Release 1.1
===========

Release 1.1 is release 1.0's function, clock, modes and targets in less area,
built by a flow that routes the block once. The RTL is the same (6e679db), as
are ``FINE_TAPS`` (40) and the testbench. It is not signed off. It goes out
with two listed misses, each after three attempts: 2,854 hold cells against
the release's target of 2,100, and the mutants bar (24 of 30 caught, against
26). The release run (``signoff run signoff/kirkbean_corr.toml --release``)
gave SIGNOFF FAIL with 27 checks passed and mutants failed, in 2,895 s at 6
jobs (run route-13).

What is released
----------------

The hard macro built from commit 2bdbf13 by ``make
build/flow/final.gds THREADS=11`` in a clean checkout with an empty build
folder, as run route-13, with the views of ``make views`` on that block. The
figures below come from run route-13. Run route-10 built the same flow from
commit dc711c9 and gave the same figures.

- Sign-off (``make signoff``): SIGNOFF OPEN, 26 checks passed, mutants open
  on its pending row. Setup +28.7 ps at SS in ``func`` and +658.5 ps in
  ``shift``; hold +1.22 ps at FF in both modes; clock pin slew 46.7 ps at TT;
  signal slew 308 ps at worst, none over 320 ps; port register skew 24.7 ps
  at SS in ``func`` against 48.9 ps; static IR drop 1.455% (10.2 mV); DRC, LVS
  and routing clean.
- Size: 63,606 cells synthesised and 70,586 in the finished block, die
  221.508 x 158.22 um (35,047.0 um2), standard-cell area 10,020.3 um2, 41.34
  mW for the whole block at TT on the workload run.
- Function: the twelve testbench runs pass on RTL and on the synthesised and
  final netlists; burst 137 cycles, channel switch 10 cycles; coverage 97.67%
  of lines and 97.70% of branches; mutants 24 of 30 (all modules) and 17 of
  20 (control logic).
- Power script, standard cells at TT: idle 2.26 mW (9.22% of the 16-channel
  load, limit 15%), four channels 7.83 mW (31.95%, limit 35%), 16 channels
  24.51 mW.
- Views: ``make check-views`` passes 76 items; the models are within 0.07 ps
  of the block's derated timing, on the safe side.

What changed
------------

- Synthesis maps with Yosys's own ABC script and a 350 ps target instead of
  the stock delay script, whose sizing took the longest path as its target
  everywhere. The taps, the tap array and the rotator are mapped first with
  the platform's cell list, and the rest of the logic may use the kit's weak
  ``*xp*`` and ``*x1p*`` cells (record "Synthesis area recovery").
- The outline follows the new netlist by the requirements' rule (1.4 to 1,
  48% starting utilisation), with pins, macros, grid and stripes placed by
  the floorplan scripts' queries.
- The tree stage moves every register or macro clock pin that the tree
  builder leaves on a trunk net, and moves the slowest clock pins of a leaf
  to a copy of its driver where the leaf is slow, so the clock pin stage of
  release 1.0 and its whole-block route are gone. Hold is repaired there
  without a margin.
- The route stage repairs slew, setup and hold on global-route parasitics
  with margins measured against sign-off's extraction of release 1.0, and
  routes the block once. The swap stage follows; the wire ECO runs only when
  the swaps leave a miss, and in route-13 it did not run.
- The Liberty models carry the 5% OCV derates and the port wires, with an
  early library per corner for hold, and ``make check-views`` fails on a model
  that is optimistic by more than 1 ps against the block's derated timing.
  Release 1.0's models fail it.

What it gained
--------------

.. list-table:: Release 1.1 (run route-13) against release 1.0 (run route-8)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.0
   * - standard-cell area (sign-off)
     - 10,020.3 um2 (-14.6%)
     - 11,731.7 um2
   * - die
     - 221.51 x 158.22 um (35,047.0 um2, -9.2%)
     - 232.47 x 166.05 um (38,601.6 um2)
   * - cells synthesised, in the finished block
     - 63,606 and 70,586
     - 73,774 and 80,996
   * - hold cells
     - 2,854
     - 4,200
   * - clock skew of ``clk`` (sign-off)
     - 67.0 ps
     - 101.9 ps
   * - setup at SS, worst hold
     - +28.7 ps, +1.22 ps (FF)
     - +8.8 ps, +2.67 ps (FF)
   * - power at TT with macros (sign-off)
     - 41.34 mW
     - 42.71 mW
   * - build time at 11 threads
     - 2 h 52 min (one detailed route)
     - 4 h 34 min (three)
   * - Liberty models against the block's derated timing
     - within 0.07 ps, safe side
     - optimistic by up to 39 ps

Known limitations
-----------------

- Hold cells: 2,854 against the target of 2,100. Most sit on
  register-to-register copies at FF. Slowing the data paths of hold misses by
  threshold voltage at the tree stage (run route-12) gave 2,055 before the
  wire ECO, which a scan enable net over the slew limit then called for, and
  the ECO's repair added 839; that change is reverted.
- Mutants: 24 of 30 caught, against 26. No survivor changes a port in any
  cycle.
- The block's worst hold is +1.22 ps at FF on sign-off's extraction, which
  leaves little margin if the chip times the block flat from its netlist and
  SPEF; flat timing at the top has not been run.
- The build took 2 h 52 min on the machine of run route-13, within 8 minutes
  of the 3-hour aim; route-10 took 1 h 49 min on an earlier machine.
- The synthesis uses the kit's weak ``*xp*`` cells outside the taps and the
  rotator, which the platform keeps out to ease congestion.
- The SRAM macros have typical-only Liberty views, so paths through them at
  SS and FF are estimates (the block's own timing adds a 10% derate on
  them).
- The Liberty models cover ``func`` only; ``shift`` is timed at the chip
  with the netlist, the SPEF and the ``shift`` constraints.
- The power script's activity comes from the testbench's runs and its
  parasitics are estimated from placement.
- No test patterns have been generated; only the shift of every chain has
  been simulated. The views have been read back by the project's own check
  only, not by a tool of the chip.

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
