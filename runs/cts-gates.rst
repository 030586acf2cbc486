===========================================
Tree trials with a second gating level
===========================================

The power record "Power of release 1.1 on its own extraction" found the clk
trunk above the gates drawing 1.59 mW in every workload, with the tap
array's 89 gates, the sequencer's 204 ungated registers and the shadow's 846
ring-side registers as its largest loads. The first change for release 1.2
put a unit gate in front of the gates of the tap array, the replica
generator and the rotator (enable: the OR of the enables below), and gated
register groups in the sequencer and the configuration shadow. Two tree
stages were built from it, each from synthesis, at 10 and 6 threads.

Run cts-g1 had unit gates on all three units. The tree stage first stopped in
the padding step (``key "clk" not known in dictionary``): the shadow's new
gates gave ``ring_clk`` gated branches, the tree builder balanced them with
four delay buffers, and the step that removes surplus delay buffers read
every delay buffer's arrival as ``clk``. The step now leaves the ring
clock's delay buffers as the tree builder placed them. Run cts-g2 followed an
independent review of the change: it left the generator at one level,
because its state gate sets the latest branch, moved the tap array's
``lane_valid`` and the rotator's flag pipeline behind their unit gates, and
padded only gates that drive no other gate (a change to the padding step
that was not kept, since the redrawn change has no such gates). Neither
draft's RTL was committed.

.. list-table:: Tree stage against release 1.1 (route-13's tree stage), SS unless noted
   :header-rows: 1

   * - run
     - clk arrival min, mean, max (ps)
     - skew (ps)
     - skew at FF (ps)
     - padding behind gates
     - hold cells added
   * - route-13
     - 386.5, 419.6, 443.6
     - 57.1
     - 46.0
     - 261
     - 2,307
   * - cts-g1
     - 422.2, 482.4, 555.9
     - 133.6
     - 87.2
     - 304
     - 1,822
   * - cts-g2
     - 412.2, 508.7, 549.0
     - 136.8
     - 84.0
     - 407
     - 2,015

Both trials put about 110 ps more on the latest branch, which is the tap
array's, behind a unit gate, the tree under it, a tap's gate and that
gate's own subtree. The padding then carried most gated branches up to it,
while the ungated registers, whose root is padded only when they are the
earliest of all, stayed at about 412 ps, so the skew doubled. The review had
predicted this for the generator alone.

The power script on cts-g1's tree stage (placement estimates) showed what the
change buys and what the padding costs, against route-13's tree stage on the
same basis:

.. list-table:: Power script at the tree stage, placement estimates, mW
   :header-rows: 1

   * - workload
     - route-13
     - cts-g1
   * - 16 channels
     - 24.42
     - 24.52
   * - four channels
     - 7.80 (31.96%)
     - 7.20 (29.38%)
   * - idle
     - 2.25 (9.23%)
     - 1.41 (5.74%)
   * - clk trunk above the gates, idle
     - 1.29
     - 0.84
   * - clk tree below the gates, 16 channels
     - 5.34
     - 5.96

Idle fell to 63% of release 1.1 at the same stage, the sequencer from 0.27 to
0.05 mW and the shadow from 0.12 to 0.04 mW, but 16-channel power rose by
0.1 mW, because the tree below the gates grew by 0.62 mW with the padding.

Every tap had the same two enables, lane valid and accumulate valid, so the
89 gates were clones, and the trunk reached each of them. The change was
redrawn with one level: the tap array has one gate for all lane sum registers
and one for all accumulators, so the trunk reaches the array at those two
gates and the tree below them spreads over the array, stopping whenever no
burst runs. The rotator's flags get a gate of their own beside the others,
and the generator stays as in release 1.1.

Run cts-g3 is the tree stage of commit 4afe45a, which adds the fixes of the
review of the redrawn change (design review rows R26 and R27) to route-14's
RTL, built from a clean clone at 4 threads. Its figures at SS, against
route-14's tree stage:

.. list-table:: Tree stage, route-14 and cts-g3
   :header-rows: 1

   * - figure
     - route-14 (3b35685)
     - cts-g3 (4afe45a)
   * - clk arrival min, mean, max (ps)
     - 369.1, 415.0, 435.4
     - 364.9, 411.0, 442.0
   * - skew at SS and FF (ps)
     - 66.3 and 39.2
     - 77.1 and 54.3
   * - padding behind gates, hold cells added
     - 36 and 2,008
     - 93 and 2,146
   * - accumulator gate enable, setup (ps)
     - +31.5
     - +333.0
   * - from ``accumulate_first`` into the accumulators, setup (ps)
     - +14.9
     - +29.7

The accumulator gate's enable is safe again. The ``accumulate_first`` path
gained 15 ps but stays the tightest of the array, and the skew rose by 11 ps
with the flags back on the free clock, so the hold cells and the skew remain
open for the release build.

