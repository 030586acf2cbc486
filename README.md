# Kirkbean-CORR

Kirkbean-CORR is the Galileo E5 AltBOC pilot correlator of a survey GNSS receiver: 16
channels time-share one datapath at 1.023 GHz, each with 40 fine taps at 0.1-chip spacing
and four code-only sideband correlators, summed into 32-bit epoch totals that leave on a
128-bit AXI4-Stream with a phase snapshot and a multipath shape metric per channel.
Firmware configures it over a 100 MHz register ring. It is one flat hard macro in ASAP7
with six SRAM macros. The specification is [Kirkbean-CORR specification](doc/spec.rst); the ports and
registers are in [Kirkbean-CORR interface](doc/interface.rst).

**The current release is 1.2, built from commit f54d164 (run route-15). It is not
signed off.** It meets every target of the requirements at SS, TT and FF in both
modes and the release's power targets, and goes out with three listed misses:
the mutants bar (24 of 30 caught, against 26), 3,458 hold cells against
release 1.1's 2,854, and 92.8 ps of clk skew against 67.0 ps. The `--release` run gave SIGNOFF FAIL
on mutants alone (27 checks pass).
Release 1.1, commit 2bdbf13 (run route-13), and release 1.0, commit a8a1575 (run
route-8), stay buildable from their commits. What changed is in
[Kirkbean-CORR release notes](doc/release_notes.rst), the hand-off in
[Kirkbean-CORR integration notes](doc/integration.rst), and the misses in
[signoff/pending](signoff/pending).

![Routed layout (run route-15)](runs/final.png)

The finished block of release 1.2 (run route-15), 221.5 x 158.2 um: the sample RAM on the
west edge, the state RAM west of centre on the south edge, the four totals banks in facing
pairs on the south-east, the tap array and the rest of the logic above them. The placed
block of an earlier run is in [runs/place.png](runs/place.png).

## Targets and results

Figures name their run (records in [runs/](runs/README.rst)). Run route-15 built release
1.2 from a clean clone of commit f54d164 into an empty build folder with `make
build/flow/final.gds THREADS=11`, then ran `make signoff` (at commit 81a1086, which
changes no flow input), `make views`, `make check-views` and the `--release` run on it;
the figures are sign-off's unless the row names a script. Run route-13 built release 1.1
the same way from commit 2bdbf13. Power is on each block's own extraction.

| target | limit | release 1.2 (route-15, f54d164) | release 1.1 (route-13, 2bdbf13) |
|---|---|---|---|
| idle power (power script) | at most 15% of full load; for release 1.2 at most 70% of release 1.1's | 1.59 mW, 6.67%, 61.7% of release 1.1 | 2.58 mW, 9.94% |
| four-channel power (power script) | at most 35% of full load; for release 1.2 at most 90% of release 1.1's | 7.19 mW, 30.05%, 85.1% | 8.45 mW, 32.49% |
| 16-channel power (power script) | for release 1.2 not above release 1.1's | 23.91 mW, 92.0% | 25.99 mW |
| power, 16 channels (TT, with macros) | for release 1.2 not above release 1.1's | 39.99 mW | 41.34 mW |
| core clock, setup at SS with 5% OCV, `func` | slack >= 0 at 977.5 ps | +6.85 ps (TT +163.2, FF +218.5) | +28.7 ps |
| scan shift at 100 MHz, setup at SS | slack >= 0 | +665.7 ps | +658.5 ps |
| hold, both modes | slack >= 0 at SS and FF | +0.29 ps at FF, +6.39 ps at SS, +5.26 ps at TT | +1.22 ps at FF |
| clock pin slew | at most 60 ps at TT | 52.8 ps, none over | 46.7 ps |
| signal slew | Liberty's 320 ps | 307.7 ps at SS, none over | 308 ps |
| port registers | within 48.9 ps of the mean arrival | 21.4 ps in `func` | 24.7 ps |
| clock skew, `clk` (`make clock-arrival`) | for release 1.2 at most release 1.1's | 92.8 ps at SS, **missed** | 67.0 ps |
| hold cells (`scripts/hold_buffers.tcl`) | for release 1.2 at most release 1.1's | 3,458, **missed** | 2,854 |
| standard-cell area | at most 10,560 um2 | 10,028.4 um2 | 10,020.3 um2 |
| outline | 1.4 : 1 at 48%, from the netlist | 221.508 x 158.22 um (35,047.0 um2), 51.7% placed, as release 1.1 | same |
| build time, `make build/flow/final.gds THREADS=11` | one detailed route | 1 h 29 min (5,323 s), one detailed route, no wire ECO | 2 h 52 min on a slower machine |
| ring clock, 10 ns; modes and crossings | met; both constrained; every crossing listed | met; sdc, constrained, exceptions and crossings pass | same |
| pin sides, layers, M7 reservation | as the specification | 253 signal pins on their sides, signal M2 to M7, 7 stripes at 33.3% | same |
| SLVT share | at most 32% of cells | 20.2% (14,346 of 71,062 cells) | 19.8% |
| static IR drop | at most 2% per rail | 1.44% (10.1 mV) | 1.455% |
| DRC, LVS, routing | clean | clean | clean |
| burst, channel switch | at most 140 and 12 cycles | 137 and 10 | 137 and 10 |
| mutants | 85% caught (26 of 30), 70% in control logic | 24 of 30 (80%), **missed**; 17 of 20 in control logic | 24 of 30, missed |
| line and branch coverage | at least 90% | 97.75% and 97.51% | 97.67% and 97.70% |
| scan shift, reset check, floorplan check, clock arrival | pass | pass: 17 chains shift, no unknown control output, floorplan check 0 failures, every clock pin clocked | pass |
| Liberty models against the block's derated timing | at most 1 ps optimistic (`make check-views`) | 76 items pass, margins 0.00 to +0.07 ps | same |
| `--release` run | SIGNOFF PASS | SIGNOFF FAIL, mutants alone (27 checks pass) | SIGNOFF FAIL, mutants alone |
| size | about 50,000 cells (ceiling 100,000) | 63,535 synthesised, 71,062 in the finished block | 63,606 and 70,586 |

The lock check of the sign-off runs in route-15's clone reported n/a, since the locked
limits' source is not beside that clone; `signoff run --only lock` passed in the working
checkout.

## What is closed and what is open

Closed in release 1.2: the clock trunk reaches two array gates instead of 88 tap gates, and
the sequencer's and shadow's register groups are gated, which takes idle power to 61.7% and
four channels to 85.1% of release 1.1 on the block's own extraction; the power script reads
that extraction; a posted state access cut by a core reset ends with its real result or
access_error, never with access_done for a refused write or with another word in
ACCESS_DATA, and the core_reset run sweeps a core reset across 120 accesses to show it.

Open, each a row in [signoff/pending](signoff/pending):

- Hold cells: 3,458 against release 1.1's 2,854. The tree stage places 2,496 and the route
  stage 962. Four groups of plain register copies (the configuration weights' epoch and
  readout copies and the access data into the state RAM) take 867. Two tree-stage trials
  that ordered the copies' clocks saved 311 and 78 cells at the tree stage but added 13.7
  and 1.4 ps of skew (runs cts-c1 and cts-c2) and were not taken.
- Clock skew: 92.8 ps at SS against 67.0 ps. The tree stage sees 61.7 ps on placement
  estimates. Routed, the array's registers arrive 28 ps earlier and the generator's
  secondary code registers up to 30 ps later. Balancing the tree on global-route parasitics
  is the fix that both misses point to; it has not been built.
- Mutants: 24 of 30 caught in the all-modules draw, where 26 are needed. None of the
  survivors changes a port in any cycle; the row gives the reason for each and the
  recorded attempts.

## Earlier releases

Release 1.1 is the block of run route-13, built from commit 2bdbf13 (RTL 6e679db), and
release 1.0 the block of run route-8, built from commit a8a1575. Both stay buildable from
their commits, with their views from `make views` and `make check-views` there. Release
1.0's models leave out the block's derates, which the check of the views fails (run
views-derate). Neither is signed off: each has the mutants check as a listed miss, and
release 1.1 also its hold cells (2,854 against its target of 2,100).

## RTL freeze

The RTL was frozen at commit 297a287. The clock tree, routing and the ECO called for no RTL
change. One change followed from a failing test: commit 6e679db copies a commit's epoch
settings one cycle after its enables and `run` (design review R20), because a commit
applied in an epoch's start cycle split across that epoch; the config run's sweep of
commits across epoch starts fails on 297a287 and passes on 6e679db. The change adds one
clock gate and no port. Synthesis counts 73,780 cells (Yosys's statistics) against 73,628
before, and sign-off counts 73,774 (run route-8); release 1.1's synthesis of the same RTL
counts 63,606 (runs route-9, route-10 and route-13). From here an RTL change needs a reason from a report, a review
or a failing test, named in its commit.

Release 1.2 changed the RTL twice. Commits 4afe45a and its parents gate the tap array
with two array gates and gate the sequencer's and shadow's register groups, for the power
targets of the release (design review R21 to R29; `make gating` compares every gated unit
with release 1.1's in every cycle). Commit f54d164 holds the access refusal, the read
register and the status word through a core reset (design review R30): the core_reset
run's sweep of core resets across posted accesses fails on the parent commit e6ddd67
(20 refused writes ended with access_done) and passes on f54d164. Neither adds a port.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's self-check, the four-state reset check in Icarus, the lockstep check of
the clock gates (`make gating`: the twelve testbench runs in Verilator with release 1.1's
ungated units beside the gated ones, every output and gated register compared in every
cycle), the sign-off command's function checks (lock, design,
bench, mutants, coverage), the flow through global placement with its constraint, macro,
supply and floorplan checks in both modes, and `signoff run --early` on the placed
database. On a clean clone of commit 5d2e96e, beside a detailed route at 11 threads, it
took 10 min 10 s on the machine that built release 1.2.

Other targets: `make synth`, `floorplan`, `pdn`, `scan`, `global_place`, `place`, `cts`,
`route`, `eco-swap`, `eco`, `finish` (each restarts from the stage whose inputs changed;
`route` repairs slew, setup and hold on global-route parasitics and routes the block once;
`eco-swap` mends what the route left by threshold-voltage swaps, which change no wire;
`eco` repairs on the extracted block and routes it again only when the swaps leave a miss,
and otherwise passes the swapped block through), `make views` (the hand-off views in build/views: Liberty at SS, TT and FF with the block's derates, late and early, LEF
abstract, netlist, SPEF, GDS, the constraints of both modes and a manifest),
`make check-views` (reads the views back against the finished layout and its own timing),
`make check-floorplan`, `make power NETLIST=build/flow/final.odb SPEF=build/flow/final.spef`
(the power script: idle, four and 16 channels at TT from gate-level runs of the bench, by
unit and by clock branch, on the block's extraction; without SPEF on placement estimates), `make scan-sim
NETLIST_DB=build/flow/final.odb` (the scan shift simulation of every chain),
`make clock-arrival` (clock arrival and skew over every register and macro clock pin of
the finished block), `make xcheck` (the four-state reset check of the RTL in Icarus),
`make bench`, `make cases` (regenerates the test cases from the reference model) and
`make signoff` (the whole sign-off run on the finished layout, which renews
runs/signoff.csv, then the project's own scripts on it). `THREADS` pins the thread count
(default 4), and a run repeats exactly at the same count. Run route-15 built every stage
from an empty build folder with `make build/flow/final.gds THREADS=11` in 1 h 29 min
(the route stage took 56 minutes, its detailed route 46 minutes at a peak of 29.3 GB, which
leaves no room for a sign-off run beside it on a 48 GB machine). The sign-off run of
`make signoff THREADS=6` took about 27 minutes before its own scripts, beside `make views
THREADS=2` and then the `--release` run at 6 jobs (27 minutes).
The targets that read the finished block (`views` aside) build nothing, and
`power` and `scan-sim` rebuild the database they are given when a flow script has changed.
build/ may be a link to a folder outside the checkout; every result is rebuilt from the
committed files by `make signoff`.

Tools the project needs, as installed on the build machine: `signoff` (the sign-off
command; only its SIGNOFF PASS signs the block off), Yosys with `read_slang`, OpenROAD
and OpenSTA, Verilator, Icarus Verilog, Python 3, GNU make, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. No kit file is copied into the repository.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/models/ holds our simulation models of the three SRAM macros |
| tb/ | the top-level testbench |
| model/ | the bit-exact reference model and the test case generator |
| tests/cases/ | test cases written by the model (generated, do not edit) |
| tests/power/ | the harness that dumps activity for the power script |
| tests/scan/, tests/xcheck/ | the benches of the scan shift simulation and the reset check |
| tests/gating/ | the lockstep check of the clock gates against release 1.1's units |
| constraints/ | the SDC for both modes |
| flow/ | the Yosys and OpenROAD scripts, one per stage |
| scripts/ | the floorplan check, the power script, the scan shift simulation, the reset check and the router's DRC summary |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, design review, integration notes, release notes |
| runs/ | run table, run records and the layout picture |
