=============
Design review
=============

The design was reviewed twice against the requirements, by reviewers who
worked concrete cases through it. R1 to R12 come from the first review and R13
to R17 from the second. R18 records the change to the rotation broadcast made
with the RTL, which alters the architecture. An independent review of R18
found R19 and the accumulate timing noted in R18's row, and otherwise no fault
in bit-exactness (2^31 cases in a model, plus simulation), idle power, the
wording of the requirements or the wire count under the M7 reservation. R20
was found after RTL freeze while the testbench's random run was written, and
changed the RTL. R21 to R25 come from an independent review of the power
change of release 1.2 (gates in front of the datapath's gates, and gated
control register groups), which found no enable narrower than its registers'
write conditions and no edge added or lost by the second gating level. The
tree stage then confirmed R22, and the change was redrawn with one gating
level. R26 to R29 come from an independent review of the redrawn change, made
on its tree stage. R30 is a fault in the crossing of the posted access and
the status word, shown by a testbench sweep of core resets across an access,
and R31 comes from an independent review of its fix. Every finding below has
a fix in the specification, except R12, which narrows a range instead.

Tests are the twelve runs of the top-level testbench (workload, idle, four,
core_reset, ring_reset, config, drop, overrun, irq, registers, epochs,
random), the
reference model's self-check or steps of the flow. The status column is filled
in from the bench and flow results. Every testbench run passes on the RTL. In
the mutation check on RTL 6e679db (run route-8) the bench kills 24 of 30
mutants drawn from all modules, short of the 26 required, and 17 of 20 drawn
from the control logic, where 14 are required. The six survivors of the
all-modules draw are judged unobservable at the ports: a tap's clock gate held
open, the idle reload flag of the epoch copy, the reset term of the wipe-off
pair gate, the reset term of the epoch gate, the reset of the readout's close
and swap registers, and a totals bank's read data gate held open.

.. list-table::
   :header-rows: 1
   :widths: 5 8 28 27 17 15

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - high
     - A 400-block epoch (102,400 samples) does not line up with the
       102,300-sample primary code, and E5a-Q and E5b-Q carry different
       secondary codes. Left to firmware, the prompt peak vanishes in about
       half of all epochs.
     - The generator applies both secondary codes (word 4c+3, index in word
       4c+1). The fourth state read makes the switch 10 and the burst 137
       cycles.
     - workload: primary wrap and secondary chip change inside a burst and an
       epoch, codes differing between E5a-Q and E5b-Q
     - passed (bench, RTL)
   * - R2
     - high
     - Gates enabled by one sequencer flag starve the drain capture and the
       generator load, or stop the drain, swap and readout after the last
       burst, so a header-only packet never leaves. Ungated boundary, totals
       and configuration registers put idle at about 16% and four channels at
       37%.
     - Each gate uses its own unit's busy term, and those registers are gated
       too. Idle is budgeted at 10%, because the 35% limit binds it to 13%.
     - idle (header-only packets), workload (last block of an epoch), power
       script (idle and four-channel results, idle by unit)
     - idle and workload passed (bench, RTL). Power script on the placed
       block: idle 5.6% and four channels 29.6% of full load (run record
       Standard-cell power on the placed block, estimates before the clock
       tree). Open: the figures on the final netlist.
   * - R3
     - high
     - A gate that closes before the reset leaves ``axis_tvalid``, the skid
       buffer and ``epoch_irq`` at old values, and at power-up a gate with
       enable 0 leaves them unknown.
     - Gate enables are ORed with the unit reset. Control and handshake
       registers are ungated.
     - core_reset: ``rst_n`` mid-packet with ``axis_tready`` low, transfer in
       the first cycle after, and the four-state run
     - core_reset passed (bench, RTL). The four-state run in Icarus finds
       every control output known from the second edge of reset on (record
       Scan shift simulation and reset unknown check).
   * - R4
     - high
     - Without a frame marker, a reset between a header and its data makes the
       data word look like a header, and later data words are taken as writes
       in this node and every node downstream.
     - ``ring_in_first`` and ``ring_out_first``. Outside a frame a node
       forwards nothing until the next header.
     - ring_reset: reset between header and data of a passing frame, frame in
       the first cycle after
     - passed (bench, RTL)
   * - R5
     - high
     - ``rst_n`` alone cuts a packet without ``axis_tlast``, the DMA joins it
       to the next one, and nothing on the ring side records the reset.
     - Header sync code, beat count and configuration number. Sticky
       core_reset_seen, commit_done cleared, pending access ended with an
       error. The DMA's stream reset should follow ``rst_n``.
     - core_reset: ``rst_n`` mid-packet, STATUS checked, next header whole
     - passed (bench, RTL)
   * - R6
     - medium
     - After a ring reset a latched disable fires after firmware has already
       re-enabled a channel, which stays disabled while the shadow reads
       enabled.
     - No separate disable path. The ring node commits its default shadow
       through the normal handshake and reports busy until it completes.
     - ring_reset: reset mid-block, immediate recommit, channel stays enabled
       and is reported
     - passed (bench, RTL)
   * - R7
     - medium
     - The drain handed over a word per cycle, but a single-port bank needs a
       read and a write per word, so half the totals were lost.
     - One word every two cycles under valid and ready, done by about t0+53
       at F = 40.
     - workload: totals against the model
     - passed (bench, RTL)
   * - R8
     - medium
     - The buffers swapped while the totals unit still had writes in flight,
       so the readout streamed totals from two epochs before.
     - The swap waits until the totals write pipeline is empty.
     - four (channels 0 to 3, one bank) and workload (channels 8 to 15), over
       several epochs, and epochs: drain and swap timing to the cycle
     - passed (bench, RTL)
   * - R9
     - medium
     - A commit of weights or shift lands in the middle of a packet (385
       beats at F = 40), so its channels are weighted with different lobes.
     - Epoch settings change only at an epoch start, and the header carries
       the configuration number.
     - config: new weights committed during a packet
     - passed (bench, RTL)
   * - R10
     - medium
     - Four 84 um banks cannot stack in a 158 um core and do not fit the east
       third (74 um) with channels for 534 facing pins.
     - East region of 85 to 90 um with two facing pairs of banks (MY, 9 um
       channel, R0) on the south edge.
     - floorplan script and floorplan check, and global placement without
       overflow in the bank channels
     - floorplan check passed on the placed block (87.4 um totals region,
       9.0 um channels, run place-2). Open: global-route overflow in the
       channels, which needs the routed run.
   * - R11
     - minor
     - The switch figure counted the idle cycles between bursts, one fewer
       than the requirement counts, so a 13-cycle switch would have passed.
     - The figure is t1 - t0.
     - workload: switch figure against 12
     - passed (bench, RTL): switch 10, burst 137
   * - R12
     - medium
     - 59 or 60 fine taps need 33 words per channel against 32.
     - None. F is even and at most 58, because a channel's 32 words hold the
       taps and the snapshot, and the specification says so.
     - trial synthesis at F = 56 and F = 40
     - passed (trial synthesis at both values)
   * - R13
     - high
     - The code-only sidebands used the code sign alone, against a signal
       whose subcarrier turns every few samples, so they integrate to almost
       nothing.
     - Each sideband index is the code sign of its early or late sample plus
       the centre's subcarrier octant, in opposite directions for E5a and E5b.
     - model self-check of the sideband correlation, and workload: sideband
       totals against the model at a non-zero spacing
     - passed (model self-check, and bench on RTL)
   * - R14
     - medium
     - A commit during an epoch, or while a stalled last packet is in flight
       with every channel disabled, applies new weights, shift or
       configuration number to the previous epoch's totals.
     - The readout takes its own copy of the ended epoch's settings at the
       swap and holds it until the packet is complete.
     - config: commit during an epoch, and commit while a stalled packet waits
       with every channel disabled
     - passed (bench, RTL)
   * - R15
     - medium
     - Firmware cannot tell at which block a newly enabled channel starts, so
       its first totals cannot be interpreted.
     - New enables start at the first block of the next epoch. The current
       epoch number and the start epoch are readable.
     - config: enable mid-epoch (scheduled start), start epoch read from
       EPOCH_STATUS and checked against the first packet that reports the
       channel, and epochs: EPOCH_STATUS after 1,030 one-block epochs
     - passed (bench, RTL)
   * - R16
     - high
     - A backward code step across a chip boundary moves the replica forward
       by most of a chip, because the LFSRs cannot step back.
     - Signed code step below half a chip, and a borrow flag in word 4c+1 that
       cancels the next carry.
     - drop and workload: forward and backward steps, including a borrow and
       a carry, against the model
     - passed (bench, RTL)
   * - R17
     - medium
     - A commit pending across a core reset restarts channels on state that
       the reset may have cut.
     - The core reset cancels the commit with commit_error, and commits are
       refused until the ring has seen the core out of reset.
     - core_reset: commit pending at the reset, refused commit, recommit
     - passed (bench, RTL)
   * - R18
     - medium
     - The rotator sends eight rotations with 10-bit I and Q for each of the
       two lanes, 320 wires that fan out to every tap across the tap array,
       under the third of M7 that is reserved for the top. These are the
       worst nets of the block.
     - Every rotation takes its I and Q from four products of the lane, 7I,
       5(I+Q), 7Q and 5(Q-I), with a sign. The rotator broadcasts these
       products (80 bits for both lanes) in two copies, each feeding half of
       the tap array, and each tap selects its products and applies the
       sign. The result is bit-exact with the eight-rotation
       definition, and a trial synthesis at F = 56 took the tap array from
       50,300 to 33,700 cells. The review of R18 found that the broadcast
       added about 90 ps to the one-cycle accumulate path (774 ps with 22
       taps on one copy against 680 ps for the eight-rotation select,
       synthesized without wires). The lane sum therefore has a stage of its
       own, and the accumulate is only the 20-bit add with clear.
     - workload: totals bit-exact against the model, placement timing, and
       placement congestion over the tap array
     - workload passed (bench, RTL). Placement timing passed, WNS +47.8 ps at
       SS in mode func on the netlist before R19 (run record Placement after
       the pipeline fixes). Open: congestion over the tap array not yet
       reported.
   * - R19
     - medium
     - The fine index is always even, so half of each fine tap's select and
       half of the broadcast crossing the fine array were logic that no input
       can reach (about 160 cells per fine tap) and no test can cover.
     - The two fine copies carry only 7I and 7Q of each lane (40 bits a
       copy), and a fine tap swaps them by k[2:1] and applies the sign. The
       sideband correlators keep all four products on a copy of their own
       (bits 159:80) and the full index. The generator sends only k[2:1] of
       the fine indices. Synthesis went from 80,194 to 73,931 cells.
     - exhaustive check of every tap against the rotation definition over
       all (wI, wQ) in -32 to 31 and every reachable index, and the bench:
       totals bit-exact against the model
     - passed (8.65 million tap checks at F = 40, none failing, and bench on
       RTL)
   * - R20
     - medium
     - A commit applied in the cycle in which the sequencer starts an epoch
       splits across it. The sequencer takes the old enables and ``run`` in
       that cycle, while the epoch copy, loaded one cycle later, takes the
       new ``blocks_per_epoch``, ``power_shift``, weights and configuration
       number. The packet then reports the new configuration number with the
       old channels, and EPOCH_STATUS names the next epoch as the commit's
       start. The window is one core cycle at each epoch start.
     - The core copies the epoch settings one cycle after the enables and
       ``run`` (a second clock gate on the committed copy), and the idle
       reload flag of the epoch copy is cleared in that cycle. An epoch that
       starts on the commit's edge then takes old enables with old settings,
       and one that starts a cycle later takes new with new.
     - config: 60 commits over one-block epochs, each landing about one
       core cycle earlier against the next epoch start than the one before
       (4 cycles before to 6 after, 7 of them in the start cycle), each
       packet's mask and configuration number and EPOCH_STATUS against the
       commit that governs its epoch
     - passed (bench, RTL). On the RTL before the change the config run
       fails with one error for each of the 7 commits in the start cycle.
       The random run does not reach the window (400 seeds pass on both).
   * - R21
     - medium
     - Gates in front of the tap array's 89 gates alone cut little of the
       full-rate trunk. Of release 1.1's 243 trunk buffers only 34 serve
       datapath gates alone, and the tap array's ``lane_valid`` and the
       rotator's valid, first and last flags, which sit among the taps, stay
       on the trunk, so it still reaches the middle of the array.
     - The tap array has one gate for all lane sum registers and one for all
       accumulators (every tap had the same two enables), and the sequencer
       and shadow groups are gated. A gate on the rotator's flags was tried
       and taken out again (R27). The saving is judged by the power script's
       trunk branch on the built tree.
     - power script on the tree stage and on the finished block, branch
       "clk tree above the gates" at idle against release 1.1; lockstep
       check
     - passed in release 1.2 (route-15): the trunk above the gates takes
       1.02 mW at idle on extraction against 1.59, idle power 61.7% of
       release 1.1; lockstep check passes
   * - R22
     - medium
     - A gate in front of other gates adds its delay to every branch below
       it. With such gates on the tap array, the generator and the rotator,
       the tree stage measured a clk skew of 133.6 ps at SS against 57.1 ps
       for release 1.1 at the same stage, and 136.8 ps with the generator at
       one level, and the padding that balanced it raised 16-channel power.
     - No gate is placed in front of another. The tap array's per-tap gates
       become two array gates with the same enables, so every gated branch
       keeps one gate delay.
     - tree stage: clock arrival min, mean and max and skew against release
       1.1, hold cells by class against 2,854
     - fixed as to the second level: tree-stage skew 61.7 ps in route-15
       at SS, against 57.1 ps for release 1.1 at the same stage. On the
       finished block the skew (92.8 ps) and the hold cells (3,458) stay
       open, as listed misses
   * - R23
     - medium
     - The tree stage pads every gate output. With a gate and a gate below it
       padded in the same pass, both buffers overshoot the ceiling and both
       come out again, so a branch ends up to 45 ps short of the ceiling.
     - No gate drives another gate (R22), so each branch has one pad point.
     - tree stage report: padding buffers behind gates and the arrival
       spread
     - fixed by R22: no gate drives another gate
   * - R24
     - minor
     - The specification said every gate enable is a registered busy term of
       its own unit. Several new enables are decoded in the same cycle (the
       idle state and ``block_held`` in the sequencer, the counters' limits,
       the shadow's write decode), and the accumulator gate's enable starts in
       the rotator.
     - The rule now says that an enable is registered or decoded in the same
       cycle from registers of its clock domain, in its own unit or upstream
       of it.
     - enable setup at the gates in sign-off's timing
     - passed (route-15's sign-off run: every path meets setup at SS)
   * - R25
     - minor
     - The sequencer's gated groups could be read so as to put
       ``epoch_start`` behind the channel gate, where it would never rise,
       or ``awaiting_close`` behind the block gate, which would stop the
       sequencer for good once an epoch ends.
     - The specification names every gated register and the registers that
       stay on the free clock, with the reason.
     - lockstep check, all twelve bench runs
     - passed (12 of 12 runs)
   * - R26
     - high
     - One gate now clocks every accumulator over the whole array, so its
       clock pin sits above a tree of four to five levels and sees the clock
       at 142.7 ps at SS instead of 264.5 ps. Its enable came from the
       rotator's ``accumulate_valid``, 116 um away, through seven buffers and
       a weak inverter, and had +31.5 ps at SS on the tree stage (release
       1.1: +338.2 ps). If it fails, no tap accumulates.
     - The tap array registers its own copy, ``accumulate_enable``, from the
       rotator's ``accumulate_ahead`` (the stage before), on the free clock,
       and its only load is the gate's enable, so it is placed beside the
       gate. The lane sum gate already takes ``lane_valid`` the same way.
     - lockstep check (``accumulate_enable`` equals the rotator's
       ``accumulate_valid`` in every cycle); enable setup at the gate on the
       tree stage and at sign-off
     - fixed: +333.0 ps at SS on cts-g3's tree stage; lockstep check
       passes; route-15's sign-off run meets setup on every path
   * - R27
     - medium
     - A gate on the rotator's valid, first and last flags moved the launch
       of ``accumulate_first`` onto a padded gated branch, 36 ps later, and
       its path into the accumulators fell from +100.9 to +14.9 ps at SS on
       the tree stage. Release 1.1 lost 70.8 ps on this path between the tree
       stage and sign-off. The nine flags sit where the trunk goes anyway, so
       the gate saved nine clock pins and no trunk.
     - The flags stay on the free clock, as in release 1.1.
     - setup from ``accumulate_first`` at SS on the tree stage and at
       sign-off
     - fixed: +29.7 ps at SS on cts-g3's tree stage (+14.9 with the flag
       gate); route-15's sign-off run meets setup on every path
   * - R28
     - minor
     - The Power text did not match the RTL. The flag gate depended on an
       invariant between the first, last and valid flags that the stated
       rule did not allow for, the accumulator gate's enable comes from
       another unit, and R24 quoted a rule on gates in front of gates that
       the plan no longer has.
     - The flag gate is gone (R27), the rule allows enables from upstream
       units of the same clock domain, and R24 is corrected.
     - reading of the specification against the RTL
     - open
   * - R29
     - minor
     - Clocks and resets said each unit re-times the synchronised reset in a
       register of its own, so the reset never crosses the die in one cycle.
       Synthesis merges the identical registers into one flop
       (``u_stream_out.unit_rst_n`` in release 1.1 as well), which feeds
       every unit and every gate enable's reset term.
     - The specification now describes one shared re-timing register whose
       paths are timed like any other (+261 ps into the lane sum gate's
       enable at the tree stage). The design is unchanged.
     - sign-off timing of the reset register's paths
     - passed (route-15's sign-off run meets setup and hold on every path)
   * - R30
     - high
     - The ring takes the access refusal, the read data and the status word
       on its synchronised acknowledge or request, two to three ring cycles
       after the core raised it. A core reset 29 to 48 core cycles after
       CONTROL starts a refused write cleared the refusal before the ring
       took it, so the write ended with access_done, and the reset reloaded
       the read register and the status word in every reset cycle, so a read
       could end with another word in ACCESS_DATA.
     - The refusal has no reset and the read register's gate no reset term,
       so both hold until the next access ends. The status word is loaded only
       while ``core_alive`` is high. The ring reports the real result of an
       access whose acknowledge reached it before the reset did, and
       access_error otherwise.
     - core_reset: rst_n swept from 0 to 59 core cycles into 60 refused
       writes and 60 reads of a known word, with 16 channels running
     - passed (bench, RTL); fails on the RTL before the fix (20 refused
       writes done, reads with another word)
   * - R31
     - low
     - A second core reset that ends while the ring still holds ``rst_seen``
       from the first lets the core raise ``core_alive`` and load a status
       word within one core period of the ring taking the previous one on its
       late copy of the request.
     - None in the RTL. Both words are loaded just after a reset and hold the
       status fields' reset values. The specification lists the case with the
       open weakness of that window.
     - reasoning and a simulation of double core resets (234 captures
       within one core period of a reload in 6,026 double resets)
     - open
