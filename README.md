# Kirkbean-CORR

**Release 1.1 is not out yet, and release 1.0 is the current release.** Release 1.1 is
release 1.0's function in less area. Its candidate block, run route-9 from commit
51f8986, meets the area target (10,088.8 against 10,560 um2) but missed sign-off's
clock pin slew limit by 1.3 ps on four registers (61.3 ps at TT, against 60), so its
sign-off run ended SIGNOFF FAIL. The flow change that moves those pins (commit ee44350)
has not been through a build yet. It also misses the hold cell target (3,459 against
2,100) and, like release 1.0, the mutants bar (25 of 30, against 26). Release 1.0,
built from commit a8a1575 (run route-8), is not signed off either: it goes out with the
mutants miss alone (see [signoff/pending](signoff/pending) and
[Kirkbean-CORR release notes](doc/release_notes.rst)).

Kirkbean-CORR is the Galileo E5 AltBOC pilot correlator of a survey GNSS receiver: 16
channels time-share one datapath at 1.023 GHz, each with 40 fine taps at 0.1-chip spacing
and four code-only sideband correlators, summed into 32-bit epoch totals that leave on a
128-bit AXI4-Stream with a phase snapshot and a multipath shape metric per channel.
Firmware configures it over a 100 MHz register ring. It is one flat hard macro in ASAP7
with six SRAM macros. The specification is [Kirkbean-CORR specification](doc/spec.rst); the ports and
registers are in [Kirkbean-CORR interface](doc/interface.rst).

![Routed layout (run route-9)](runs/final.png)

The picture is the finished block of run route-9: the sample RAM on the west edge, the
state RAM west of centre on the south edge, the four totals banks in facing pairs on the
south-east, the tap array and the rest of the logic above them. The placed block of an
earlier run is in [runs/place.png](runs/place.png).

## Targets and results

Figures name the run (records in [runs/](runs/README.rst)). Run route-9 built the release
1.1 candidate from a clean checkout of commit 51f8986 (RTL 6e679db) into an empty build
folder with `make build/flow/final.gds THREADS=11`, then ran `make signoff THREADS=8`,
`make views`, `make check-views` and the `--release` run. Run route-8 built release 1.0
the same way from commit a8a1575.

| target | limit | release 1.1 candidate (route-9, 51f8986) | release 1.0 (route-8, a8a1575) |
|---|---|---|---|
| standard-cell area (sign-off) | at most 10,560 um2 for release 1.1 | 10,088.8 um2 | 11,731.7 um2 |
| hold cells (`scripts/hold_buffers.tcl`) | at most 2,100 for release 1.1 | 3,459, **missed** | 4,200 |
| outline | 1.4 : 1 at 48%, from the netlist | die 221.51 x 158.22 um (35,047.0 um2), 51.9% placed | 232.47 x 166.05 um (38,601.6 um2), 51.4% placed |
| build time, `make build/flow/final.gds THREADS=11` | under 3 h, one detailed route | 2 h 54 min, with the wire ECO's second route, **one route missed** | 4 h 34 min, three routes |
| core clock, setup at SS with 5% OCV, `func` | slack >= 0 at 977.5 ps | +13.7 ps | +8.8 ps |
| hold, both modes | slack >= 0 | +4.2 ps at TT, +5.0 ps at FF, +5.4 ps at SS | +2.67 ps at FF |
| clock pin slew | at most 60 ps at TT | 61.3 ps, 4 of 12,442 pins over, **missed** | 48.5 ps, none over |
| signal slew | Liberty's 320 ps | 279.4 ps worst (SS), none over | 269.6 ps, none over |
| port registers | within 48.9 ps of the mean arrival | 37.9 ps | 42.5 ps |
| clock skew, `clk` (sign-off) | | 74.9 ps | 101.9 ps |
| ring clock, 10 ns; modes and crossings | met; both constrained; every crossing listed | met; sdc, constrained, exceptions and crossings pass | same |
| pin sides, layers, M7 reservation | as the specification | 253 pins on their sides, signal M2 to M7, 7 stripes at 33.3% | same |
| SLVT share | at most 32% of cells | 19.7% (14,000 of 71,219 cells) | 9.6% |
| static IR drop | at most 2% per rail | 1.45% (10.18 mV) | 1.43% (9.99 mV) |
| DRC, LVS, routing | clean | clean | clean |
| power, 16 channels (sign-off, TT, with macros) | | 41.33 mW | 42.71 mW |
| idle power (power script) | at most 15% of full load | 9.2%, 2.25 mW (16 channels 24.52 mW) | 8.3%, 2.34 mW |
| four-channel power (power script) | at most 35% of full load | 31.9%, 7.82 mW | 31.2%, 8.83 mW |
| burst, channel switch | at most 140 and 12 cycles | 137 and 10 | 137 and 10 |
| mutants | 85% caught (26 of 30), 70% in control logic | 25 of 30 (83.3%), **missed**; 17 of 20 in control logic | 24 of 30, missed |
| line and branch coverage | at least 90% | 97.67% and 97.70% | same |
| scan shift, reset check, floorplan check, clock arrival | pass | pass: 17 chains shift, no unknown control output, floorplan check 0 failures, clk skew 74.9 ps at SS | pass |
| Liberty models against the block's derated timing | at most 1 ps optimistic (`make check-views`) | 76 items pass, margins 0.00 ps | optimistic by 25 to 36 ps on setup at SS, fails the new check (run views-derate) |
| `--release` run | SIGNOFF PASS | SIGNOFF FAIL, 26 passed, clocks and mutants failed (1,796 s) | SIGNOFF FAIL, mutants only |
| size | about 50,000 cells (ceiling 100,000) | 63,606 synthesised, 71,219 in the finished block | 73,774 and 80,996 |

## What is closed and what is open

Closed for release 1.1: synthesis maps for area where timing allows (10,088.8 um2 of
standard cells, 14% under release 1.0), the outline follows the new netlist by the
floorplan scripts' rule, the tree stage moves clock pins off trunk nets, the route stage
repairs on global-route parasitics with measured margins, and the Liberty models carry the
block's derates and pass the stricter check of the views. Setup, hold, recovery and
removal pass in both modes at SS, TT and FF on sign-off's extraction (run route-9), as does
every other sign-off check but clock pin slew and mutants.

Open, each a row in [signoff/pending](signoff/pending) where the sign-off command reports it:

- Clock pin slew: four sample writer registers share a leaf with the sample RAM's clock
  pins and read 61.3 ps at TT. The split that moves such pins needed a gap over 10 um
  between the sinks, and there is none on that leaf. Commit ee44350 moves the slowest pins
  of a leaf without a gap; a dry run picks this leaf at the tree stage, but the change has
  not been through a build. The wire ECO ran because of these pins, so the build routed
  the block twice and took 2 h 54 min (1 h 41 min without it).
- Hold cells: 3,459 against 2,100 (release 1.0: 4,200). The tree stage now repairs hold
  without a margin and the route stage with 5 ps, but the wire ECO added 563 with its 10
  ps margin. Most sit on register-to-register copies, which give little delay beyond the
  hold uncertainty and derates at FF.
- Mutants: 25 of 30 caught in the all-modules draw (the tool set aside tap 14's clock
  gate, which route-8 counted as a survivor), where 26 are needed. None of the five
  survivors changes a port in any cycle; the row gives the reason for each and the three
  recorded attempts.

## Release 1.0

Release 1.0 is the block of run route-8, built from commit a8a1575, and stays buildable
from that commit. Its hand-off views are built by `make views` and read back by
`make check-views` at that commit. Its models leave out the block's derates, which the
check of the views now fails (run views-derate), so a chip that uses them must add its own.
It is not signed off: the mutants check is a listed miss after three attempts, and the
`--release` run (SIGNOFF FAIL, on mutants alone) is recorded in the run record "Eighth
pass: the release block, built from a clean checkout" ([runs/](runs/README.rst)). Chip
integration's notes are in [Kirkbean-CORR integration notes](doc/integration.rst), which
now give release 1.1's outline.

## RTL freeze

The RTL was frozen at commit 297a287. The clock tree, routing and the ECO called for no RTL
change. One change followed from a failing test: commit 6e679db copies a commit's epoch
settings one cycle after its enables and `run` (design review R20), because a commit
applied in an epoch's start cycle split across that epoch; the config run's sweep of
commits across epoch starts fails on 297a287 and passes on 6e679db. The change adds one
clock gate and no port. Synthesis counts 73,780 cells (Yosys's statistics) against 73,628
before, and sign-off counts 73,774 (run route-8); release 1.1's synthesis of the same RTL
counts 63,606 (run route-9). From here an RTL change needs a reason from a report, a review
or a failing test, named in its commit.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's self-check, the four-state reset check in Icarus, the sign-off command's function checks (lock, design,
bench, mutants, coverage), the flow through global placement with its constraint, macro,
supply and floorplan checks in both modes, and `signoff run --early` on the placed
database. On a clean clone of commit 51f8986 it took 7 min 45 s on this machine's 15 cores, beside
the flow's placement and clock tree at 11 threads.

Other targets: `make synth`, `floorplan`, `pdn`, `scan`, `global_place`, `place`, `cts`,
`route`, `eco-swap`, `eco`, `finish` (each restarts from the stage whose inputs changed;
`route` repairs slew, setup and hold on global-route parasitics and routes the block once;
`eco-swap` mends what the route left by threshold-voltage swaps, which change no wire;
`eco` repairs on the extracted block and routes it again only when the swaps leave a miss,
and otherwise passes the swapped block through), `make views` (the hand-off views in build/views: Liberty at SS, TT and FF with the block's derates, late and early, LEF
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
(default 4), and a run repeats exactly at the same count. Run route-9 built every stage
from an empty build folder with `make build/flow/final.gds THREADS=11` in 2 h 54 min
(the route stage took 67 minutes and the wire ECO's whole-block route 60, at about
30 GB), and `make signoff THREADS=8` took 33 minutes.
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
