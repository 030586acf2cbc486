# Kirkbean-CORR

Kirkbean-CORR is the Galileo E5 AltBOC pilot correlator of a survey GNSS receiver: 16
channels time-share one datapath at 1.023 GHz, each with 40 fine taps at 0.1-chip spacing
and four code-only sideband correlators, summed into 32-bit epoch totals that leave on a
128-bit AXI4-Stream with a phase snapshot and a multipath shape metric per channel.
Firmware configures it over a 100 MHz register ring. It is one flat hard macro in ASAP7
with six SRAM macros. The specification is [Kirkbean-CORR specification](doc/spec.rst); the ports and
registers are in [Kirkbean-CORR interface](doc/interface.rst).

**The current release is 1.1, built from commit 2bdbf13 (run route-13). It is not signed
off.** It meets every target of the requirements at SS, TT and FF in both modes and the
release's area target, and goes out with two listed misses, each after three attempts:
2,854 hold cells against the release's target of 2,100, and the mutants bar (24 of 30
caught, against 26). The `--release` run gave SIGNOFF FAIL on mutants alone. Release 1.0,
commit a8a1575 (run route-8), stays buildable from that commit. What changed is in
[Kirkbean-CORR release notes](doc/release_notes.rst), the hand-off in
[Kirkbean-CORR integration notes](doc/integration.rst), and the misses in
[signoff/pending](signoff/pending).

Release 1.2, in preparation, cuts the power of the full-rate clock trunk. The power
script now reads the finished block's own extraction, on which release 1.1 draws 2.58 mW
idle, 8.45 mW with four channels and 25.99 mW with 16. Trial run route-14 (commit
3b35685's RTL and flow) drew 1.56, 7.22 and 24.15 mW on the same basis (60%, 85% and 93%
of release 1.1), with more hold cells (3,035), a clk skew of 102.0 ps against 67.0 and
less setup margin; it is a measurement, not a release candidate. The notes on it are in the release notes and the run records.

![Routed layout (run route-13)](runs/final.png)

The finished block of release 1.1 (run route-13), 221.5 x 158.2 um: the sample RAM on the
west edge, the state RAM west of centre on the south edge, the four totals banks in facing
pairs on the south-east, the tap array and the rest of the logic above them. The placed
block of an earlier run is in [runs/place.png](runs/place.png).

## Targets and results

Figures name their run (records in [runs/](runs/README.rst)). Run route-13 built release
1.1 from a clean clone of commit 2bdbf13 into an empty build folder with `make
build/flow/final.gds THREADS=11`, then ran `make signoff`, `make views`, `make
check-views` and the `--release` run on it; the figures are sign-off's unless the row
names a script. Run route-8 built release 1.0 the same way from commit a8a1575.

| target | limit | release 1.1 (route-13, 2bdbf13) | release 1.0 (route-8, a8a1575) |
|---|---|---|---|
| standard-cell area | at most 10,560 um2 for release 1.1 | 10,020.3 um2 | 11,731.7 um2 |
| hold cells (`scripts/hold_buffers.tcl`) | at most 2,100 for release 1.1 | 2,854, **missed** | 4,200 |
| outline | 1.4 : 1 at 48%, from the netlist | 221.508 x 158.22 um (35,047.0 um2), 51.7% placed | 232.47 x 166.05 um (38,601.6 um2), 51.4% placed |
| build time, `make build/flow/final.gds THREADS=11` | under 3 h, one detailed route | 2 h 52 min (10,345 s), one detailed route, no wire ECO | 4 h 34 min, three routes |
| core clock, setup at SS with 5% OCV, `func` | slack >= 0 at 977.5 ps | +28.7 ps (TT +127.7, FF +184.9) | +8.8 ps |
| scan shift at 100 MHz, setup at SS | slack >= 0 | +658.5 ps | met (figure not recorded) |
| hold, both modes | slack >= 0 at SS and FF | +1.22 ps at FF, +3.27 ps at SS, +5.09 ps at TT | +2.67 ps at FF |
| clock pin slew | at most 60 ps at TT | 46.7 ps, none over | 48.5 ps, none over |
| signal slew | Liberty's 320 ps | 308 ps at SS, none over | 269.6 ps, none over |
| port registers | within 48.9 ps of the mean arrival | 24.7 ps in `func`, 33.7 ps in `shift` | 42.5 ps |
| clock skew, `clk` | | 67.0 ps | 101.9 ps |
| ring clock, 10 ns; modes and crossings | met; both constrained; every crossing listed | met; sdc, constrained, exceptions and crossings pass | same |
| pin sides, layers, M7 reservation | as the specification | 253 pins on their sides, signal M2 to M7, 7 stripes at 33.3% | same |
| SLVT share | at most 32% of cells | 19.8% (13,994 of 70,586 cells) | 9.6% |
| static IR drop | at most 2% per rail | 1.455% (10.2 mV) | 1.43% (9.99 mV) |
| DRC, LVS, routing | clean | clean | clean |
| power, 16 channels (TT, with macros) | | 41.34 mW | 42.71 mW |
| idle power (power script) | at most 15% of full load | 9.22%, 2.26 mW | 8.3%, 2.34 mW |
| four-channel power (power script) | at most 35% of full load | 31.95%, 7.83 mW | 31.2%, 8.83 mW |
| burst, channel switch | at most 140 and 12 cycles | 137 and 10 | 137 and 10 |
| mutants | 85% caught (26 of 30), 70% in control logic | 24 of 30 (80%), **missed**; 17 of 20 in control logic | 24 of 30, missed |
| line and branch coverage | at least 90% | 97.67% and 97.70% | same |
| scan shift, reset check, floorplan check, clock arrival | pass | pass: 17 chains shift, no unknown control output, floorplan check 0 failures | pass |
| Liberty models against the block's derated timing | at most 1 ps optimistic (`make check-views`) | 76 items pass, margins 0.00 to +0.07 ps | optimistic by 25 to 36 ps on setup at SS, fails the check (run views-derate) |
| `--release` run | SIGNOFF PASS | SIGNOFF FAIL, mutants alone (27 checks pass) | SIGNOFF FAIL, mutants alone |
| size | about 50,000 cells (ceiling 100,000) | 63,606 synthesised, 70,586 in the finished block | 73,774 and 80,996 |

Run route-10 built the same flow from commit dc711c9 on an earlier machine in 1 h 49 min
and gave the same figures. The lock check of the sign-off runs in route-13's clone
reported n/a, since the locked limits' source is not beside that clone; `signoff run
--only lock` passed in the working checkout.

## What is closed and what is open

Closed in release 1.1: synthesis maps for area where timing allows (14.6% less standard-cell
area than release 1.0), the outline follows the new netlist by the floorplan scripts' rule,
the tree stage moves clock pins off trunk nets and splits slow leaves, the route stage
repairs on global-route parasitics with measured margins and routes the block once,
threshold-voltage swaps mend what the route leaves without a wire ECO, and the Liberty
models carry the block's derates and pass the stricter check of the views.

Open, each a row in [signoff/pending](signoff/pending):

- Hold cells: 2,854 against 2,100 (release 1.0: 4,200), after three attempts. Route-9
  repaired hold at the tree stage without a margin and at the route stage with 5 ps, and
  its wire ECO added 563 (3,459). Route-10 and route-13 route once with no wire ECO
  (2,854: 2,307 from the tree stage, 547 from the route stage). Route-12 slowed hold
  misses' data paths by one threshold-voltage flavour at the tree stage and had 2,055
  before its wire ECO, but 25 scan enable pins over the slew limit and five scan hops
  called for that ECO, whose repair added 839 more, so commit 2bdbf13 reverts it. What
  limits the count: most cells sit on register-to-register copies (a flop, one inverter
  and a flop, since the scan flops have only an inverted output), which give little delay
  beyond the 8 ps hold uncertainty and the derates at FF.
- Mutants: 24 or 25 of 30 caught in the all-modules draw, where 26 are needed. The count
  is 25 when the command sets mutant 0 (tap 14's clock gate held open) aside by its own rule
  and redraws it, and 24 when it counts it as a survivor (route-13 and route-10 counted 24,
  route-9 and a sign-off run from a clean clone of commit 8f73cac counted 25). None of the
  survivors changes a port in any cycle; the row gives the reason for each and the three
  recorded attempts.

## Release 1.0

Release 1.0 is the block of run route-8, built from commit a8a1575, and stays buildable
from that commit. Its hand-off views are built by `make views` and read back by
`make check-views` at that commit. Its models leave out the block's derates, which the
check of the views now fails (run views-derate), so a chip that uses them must add its own.
It is not signed off: the mutants check is a listed miss after three attempts, and the
`--release` run (SIGNOFF FAIL, on mutants alone) is recorded in the run record "Eighth
pass: the release block, built from a clean checkout" ([runs/](runs/README.rst)).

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

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's self-check, the four-state reset check in Icarus, the lockstep check of
the clock gates (`make gating`: the twelve testbench runs in Verilator with release 1.1's
ungated units beside the gated ones, every output and gated register compared in every
cycle), the sign-off command's function checks (lock, design,
bench, mutants, coverage), the flow through global placement with its constraint, macro,
supply and floorplan checks in both modes, and `signoff run --early` on the placed
database. On a clean clone of commit 62016fc, beside a detailed route at 11 threads, it
took 19 min 4 s (16 min 3 s alone on commit 89f835e).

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
(default 4), and a run repeats exactly at the same count. Run route-13 built every stage
from an empty build folder with `make build/flow/final.gds THREADS=11` in 2 h 52 min
(the route stage took 118 minutes, its detailed route 99 minutes at about 29 GB, which
leaves no room for a sign-off run beside it on a 48 GB machine). The sign-off run of
`make signoff THREADS=6` took about 50 minutes, beside the `--release` run at 6 jobs and
`make views THREADS=2` (41 minutes); the three used about 24 GB together when
memory was read.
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
