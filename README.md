# Kirkbean-CORR

**Release 1.0 is not signed off.** It is the block built from commit a8a1575 (run route-8) and goes out with
one listed miss: the mutants check catches 24 of 30 mutants drawn from all modules, where
sign-off's bar is at least 85% (26 of 30); the survivors change no port in any cycle (see
[signoff/pending](signoff/pending)). Its whole sign-off run ended SIGNOFF OPEN with only that row open, and the `--release` run, which allows nothing open, ended SIGNOFF FAIL on it alone. The release notes are in
[Kirkbean-CORR release 1.0 notes](doc/release_notes.rst).

Kirkbean-CORR is the Galileo E5 AltBOC pilot correlator of a survey GNSS receiver: 16
channels time-share one datapath at 1.023 GHz, each with 40 fine taps at 0.1-chip spacing
and four code-only sideband correlators, summed into 32-bit epoch totals that leave on a
128-bit AXI4-Stream with a phase snapshot and a multipath shape metric per channel.
Firmware configures it over a 100 MHz register ring. It is one flat hard macro in ASAP7
with six SRAM macros. The specification is [Kirkbean-CORR specification](doc/spec.rst); the ports and
registers are in [Kirkbean-CORR interface](doc/interface.rst).

![Routed layout (run route-8)](runs/final.png)

The picture is the finished block of run route-8: the sample RAM on the west edge, the
state RAM west of centre on the south edge, the four totals banks in facing pairs on the
south-east, the tap array and the rest of the logic above them. The placed block of an
earlier run is in [runs/place.png](runs/place.png).

## Targets and results

Figures name the run (records in [runs/](runs/README.rst)) and the commit they come from.
Run route-8 built the block from a clean checkout of commit a8a1575 (RTL 6e679db) with
`make build/flow/final.gds THREADS=11` and `make signoff THREADS=8`. Its whole sign-off
run ended SIGNOFF OPEN with 26 checks passed and only mutants open, on its pending row; the
block is therefore not signed off. Every physical target is met.

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS with 5% OCV, `func` | slack >= 0 at 977.5 ps | +8.8 ps (sign-off, extracted) | route-8, a8a1575 |
| hold, `func` | slack >= 0 | +2.67 ps at FF, +21.7 ps at SS, met at SS, TT and FF | route-8, a8a1575 |
| hold and removal, `shift` | slack >= 0 | hold +2.67 ps at FF; removal +48.3 ps at FF; met at SS, TT and FF | route-8, a8a1575 |
| clock pin slew | at most 60 ps at TT | 48.5 ps worst, none of 12,442 clock pins over | route-8, a8a1575 |
| signal slew | Liberty's 320 ps | 269.6 ps worst (SS), none over at SS, TT or FF | route-8, a8a1575 |
| port registers | within 5% of the period (48.9 ps) of the mean arrival | 42.5 ps at SS, 30.1 at TT, 22.1 at FF; none of 272 over | route-8, a8a1575 |
| clock tree | | clk: 11,596 registers at 373.3 to 475.2 ps at SS, mean 423.2 ps, skew 101.9 ps; macros 401 to 414 ps (finished block, clock arrival report) | route-8, a8a1575 |
| ring clock, 10 ns | slack >= 0 | met (sign-off, both modes) | route-8, a8a1575 |
| modes `func` and `shift` | both constrained | sdc, constrained and exceptions pass in both modes | route-8, a8a1575 |
| clock-domain crossings | every crossing listed | 9 entries, all pass | route-8, a8a1575 |
| outline | 1.4 : 1 at 48%, die at most 38,700 um2 | die 232.47 x 166.05 um (38,601.6 um2), 48.0% at floorplan, 51.4% placed | route-8, a8a1575 |
| pin sides | samples west, stream east, ring north | 253 pins, none misplaced | route-8, a8a1575 |
| layers | signal M1 to M7, power M8 and M9 | signal M2 to M7, nothing above M7; straps on M8 and M9 | route-8, a8a1575 |
| M7 reservation | a third of the tracks | 7 stripes, 33.3% of the width, no supply inside; open in the LEF | route-8, a8a1575 |
| SLVT share | at most 32% of cells | 9.6% (7,739 of 80,996 cells) | route-8, a8a1575 |
| static IR drop | at most 2% per rail | 1.43% (9.99 mV) on VDD, 1.41% on VSS | route-8, a8a1575 |
| DRC, LVS, routing | clean | clean (258 rules; 0 of 80,817 nets open) | route-8, a8a1575 |
| power, 16 channels | | 42.71 mW with macros (sign-off, TT); 28.26 mW standard cells (power script) | route-8, a8a1575 |
| idle power | at most 15% of full load | 8.3%, 2.34 mW (power script, TT, finished block) | route-8, a8a1575 |
| four-channel power | at most 35% of full load | 31.2%, 8.83 mW (power script, as above) | route-8, a8a1575 |
| burst | at most 140 cycles | 137 | route-8, a8a1575 |
| channel switch | at most 12 cycles | 10 | route-8, a8a1575 |
| mutants | at least 85% caught (26 of 30), 70% in control logic (sign-off's bars) | 24 of 30 (80%), **missed**; 17 of 20 in control logic | route-8, a8a1575 |
| line and branch coverage | at least 90% | 97.67% of lines, 97.70% of branches | route-8, a8a1575 |
| size | about 50,000 cells (ceiling 100,000) | 73,774 cells synthesised (sign-off's count), 80,996 in the finished block (the floorplan check's count) | route-8, a8a1575 |

## What is closed and what is open

Closed: the whole RTL at full size with `FINE_TAPS` 40, the reference model and its cases,
the testbench's twelve runs on RTL and on the synthesised and final netlists, line and
branch coverage above 90%, the constraints for both modes, the crossings, and the layout
through fill and GDS with DRC, LVS, routing, grid, IR drop, RTL and netlist equivalence
and the port register skew passing. Setup, hold, recovery, removal, clock pin slew and
signal slew pass in both modes at SS, TT and FF on sign-off's extraction (run route-8).
The hand-off views are written by `make views` from the block of run route-8 and pass
`make check-views` (49 items). The project's own scripts pass on the same block: the
scan shift simulation of all 17 chains, the four-state reset check, the power script,
the floorplan, layer and scan check, and the clock arrival report.

Open, each a row in [signoff/pending](signoff/pending) where the sign-off command reports
it:

- Mutants: 24 of 30 caught in the all-modules draw, where 26 are needed. None of the six
  survivors changes a port in any cycle, and the bench may not look inside the design;
  the row gives the reason for each. Three attempts are recorded there: the directed
  runs, a reset swept over 160 cycles around a packet header, and the random run. Run
  route-7's first sign-off run counted 25, with tap 14's clock gate held open caught;
  run route-8 and CI on the same commit count it as a survivor.
- The ECO and the clock pin stage route the whole block again. Routing only the changed
  nets crashed the detailed router with signal 11 three times in route-3, and stopped with
  DRT-1231 on nets that the change had not touched in a probe on route-4's block and twice
  on route-7's (after about 20 and 41 minutes). The swap stage (`eco-swap`) mends what
  the new route changes where a threshold-voltage swap can: in route-8 it took hold from
  -7.10 to +2.67 ps with four swaps.
- The `--release` run (`signoff run signoff/kirkbean_corr.toml --release -j 6`, on the block of
  run route-8 after `make views` and `make check-views`) ended SIGNOFF FAIL with 27 checks
  passed and only mutants failed, in 2,254 s.

Open area work: the delay-oriented ABC script costs about 15,800 cells at 40 taps against
Yosys's own script (run synth-trial). Its sizing steps take the longest path as their
target, since the script sets none.

## Release 1.0

Release 1.0 is the block of run route-8, built from commit a8a1575; the commits after it
change only the records, the documents and the pending row's text. Its hand-off views are built by `make views` and
read back by `make check-views`; chip integration's notes are in
[Kirkbean-CORR integration notes](doc/integration.rst), and the release notes in
[Kirkbean-CORR release 1.0 notes](doc/release_notes.rst). It is not signed off: the mutants check
is a listed miss after three attempts, and the `--release` run (SIGNOFF FAIL, on mutants alone) is recorded in
the run record "Eighth pass: the release block, built from a clean checkout" ([runs/](runs/README.rst)).

## RTL freeze

The RTL was frozen at commit 297a287. The clock tree, routing and the ECO called for no RTL
change. One change followed from a failing test: commit 6e679db copies a commit's epoch
settings one cycle after its enables and `run` (design review R20), because a commit
applied in an epoch's start cycle split across that epoch; the config run's sweep of
commits across epoch starts fails on 297a287 and passes on 6e679db. The change adds one
clock gate and no port. Synthesis counts 73,780 cells (Yosys's statistics) against 73,628
before, and sign-off counts 73,774 (run route-8). From here an RTL change needs a reason
from a report, a review or a failing test, named in its commit.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's self-check, the four-state reset check in Icarus, the sign-off command's function checks (lock, design,
bench, mutants, coverage), the flow through global placement with its constraint, macro,
supply and floorplan checks in both modes, and `signoff run --early` on the placed
database. On a clean clone of commit a8a1575 it took 16 min 33 s on this machine's 15 cores, beside
the flow's placement and clock tree at 11 threads.

Other targets: `make synth`, `floorplan`, `pdn`, `scan`, `global_place`, `place`, `cts`,
`route`, `eco`, `eco-clock`, `eco-swap`, `finish` (each restarts from the stage whose
inputs changed; `eco` repairs clock slew, signal slew, setup and hold on the extracted
routed block and routes the block again; `eco-clock` moves a register clock pin left on a
trunk net of the tree to a leaf net and routes the block again; `eco-swap` then mends what
those routes left by threshold-voltage swaps, which change no wire), `make views` (the hand-off views in build/views: Liberty at SS, TT and FF, LEF
abstract, netlist, SPEF, GDS, the constraints of both modes and a manifest),
`make check-views` (reads the views back against the finished layout and its own timing),
`make check-floorplan`, `make power NETLIST=build/flow/final.odb` (the power script: idle,
four and 16 channels at TT from gate-level runs of the bench), `make scan-sim
NETLIST_DB=build/flow/final.odb` (the scan shift simulation of every chain),
`make clock-arrival` (clock arrival and skew over every register and macro clock pin of
the finished block), `make xcheck` (the four-state reset check of the RTL in Icarus),
`make bench`, `make cases` (regenerates the test cases from the reference model) and
`make signoff` (the whole sign-off run on the finished layout, which renews
runs/signoff.csv, then the project's own scripts on it). `THREADS` pins the thread count
(default 4), and a run repeats exactly at the same count. Run route-8 built every stage
from an empty build folder with `make build/flow/final.gds THREADS=11` in 4 h 34 min
(the route stage and the two whole-block routes of the ECO and the clock pin stage took
76, 70 and 72 minutes of it, at about 30 GB), and `make signoff THREADS=8` took 53 minutes.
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
| constraints/ | the SDC for both modes |
| flow/ | the Yosys and OpenROAD scripts, one per stage |
| scripts/ | the floorplan check, the power script, the scan shift simulation and the reset check |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, design review, integration notes, release notes |
| runs/ | run table, run records and the layout picture |
