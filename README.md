# Kirkbean-CORR

Kirkbean-CORR is the Galileo E5 AltBOC pilot correlator of a survey GNSS receiver: 16
channels time-share one datapath at 1.023 GHz, each with 40 fine taps at 0.1-chip spacing
and four code-only sideband correlators, summed into 32-bit epoch totals that leave on a
128-bit AXI4-Stream with a phase snapshot and a multipath shape metric per channel.
Firmware configures it over a 100 MHz register ring. It is one flat hard macro in ASAP7
with six SRAM macros. The specification is [doc/spec.rst](doc/spec.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst).

![Routed layout (run route-5)](runs/final.png)

The picture is the routed block of run route-5: the sample RAM on the west edge, the state
RAM west of centre on the south edge, the four totals banks in facing pairs on the
south-east, the tap array and the rest of the logic above them. The placed block is in
[runs/place.png](runs/place.png).

## Targets and results

Figures name the run (records in [runs/](runs/README.rst)) and the RTL commit they come
from. The block is not signed off. Its last whole sign-off run (run route-5, RTL 297a287,
built by `make signoff THREADS=11` in a clean checkout of commit 2f47388, with the stages
before the ECO taken over from run route-4, whose inputs are unchanged) gave SIGNOFF FAIL
with 25 checks passed and mutants and electrical open. Every timing item of both modes at
SS, TT and FF passed, and so did clock pin slew; the clocks check failed only because its
pending row had nothing left to hold open, and the row is removed. Every miss is a row in
[signoff/pending](signoff/pending).

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS with 5% OCV, `func` | slack >= 0 at 977.5 ps | +7.0 ps (sign-off, extracted) | route-5, 297a287 |
| hold, `func` | slack >= 0 | +0.61 ps at FF, met at SS, TT and FF | route-5, 297a287 |
| hold and removal, `shift` | slack >= 0 | hold +0.61 ps at FF; removal +44.6 ps at FF; met at SS, TT and FF | route-5, 297a287 |
| clock pin slew | at most 60 ps at TT | 45.0 ps worst, none of 12,442 pins over | route-5, 297a287 |
| signal slew | Liberty's 320 ps | 333.5 ps worst (SS), 16 pins at SS, all on one functional net | route-5, 297a287 |
| port registers | within 5% of the period (48.9 ps) of the mean arrival | 46.9 ps at SS | route-5, 297a287 |
| clock tree | | clk: 11,596 registers at 391.4 to 521.1 ps at SS, mean 465.2 ps, skew 129.6 ps; macros 425 to 437 ps (finished block) | route-5, 297a287 |
| ring clock, 10 ns | slack >= 0 | met (sign-off, both modes) | route-5, 297a287 |
| modes `func` and `shift` | both constrained | sdc, constrained and exceptions pass in both modes | route-5, 297a287 |
| clock-domain crossings | every crossing listed | 9 entries, all pass | route-5, 297a287 |
| outline | 1.4 : 1 at 48%, die at most 38,700 um2 | die 232.47 x 166.05 um (38,601.6 um2), 48.0% at floorplan, 51.5% placed | route-5, 297a287 |
| pin sides | samples west, stream east, ring north | 253 pins, none misplaced | route-5, 297a287 |
| layers | signal M1 to M7, power M8 and M9 | signal M2 to M7, nothing above M7; straps on M8 and M9 | route-5, 297a287 |
| M7 reservation | a third of the tracks | 7 stripes, 33.3% of the width, no supply inside; open in the LEF | route-5, 297a287 |
| SLVT share | at most 32% of cells | 11.7% | route-5, 297a287 |
| static IR drop | at most 2% per rail | 1.42% (9.95 mV) | route-5, 297a287 |
| DRC, LVS, routing | clean | clean | route-5, 297a287 |
| power, 16 channels | | 42.9 mW with macros (sign-off, TT); 28.63 mW standard cells (power script) | route-5, 297a287 |
| idle power | at most 15% of full load | 8.4%, 2.39 mW (power script, TT, finished block) | route-5, 297a287 |
| four-channel power | at most 35% of full load | 31.3%, 8.95 mW (power script, as above) | route-5, 297a287 |
| burst | at most 140 cycles | 137 | route-5, 297a287 |
| channel switch | at most 12 cycles | 10 | route-5, 297a287 |
| size | about 50,000 cells (ceiling 100,000) | 73,622 cells synthesised, 80,467 placed without taps and fill | route-5, 297a287 |

## What is closed and what is open

Closed: the whole RTL at full size with `FINE_TAPS` 40, the reference model and its cases,
the testbench's eleven runs on RTL and on the synthesised and final netlists, line and
branch coverage above 90%, the constraints for both modes, the crossings, and the layout
through fill and GDS with DRC, LVS, routing, grid, IR drop, equivalence and the port
register skew passing. Setup, hold, recovery, removal and clock pin slew pass in both modes
at SS, TT and FF on sign-off's extraction (run route-5). The hand-off views are written by
`make views` and pass `make check-views` on the block of run route-5. The project's own
scripts pass on that block: the scan shift simulation of all 17 chains, the four-state reset
check, the power script, the floorplan, layer and scan check, and the clock arrival report.

Open, each a row in [signoff/pending](signoff/pending):

- Signal slew on one functional net: 16 pins over 320 ps at SS (333.5 ps worst), 15 at
  TT, 16 at FF, 27 loads over 51 um behind one BUFx5. It read 320.9 ps on the route
  stage's wires and 343.2 ps after the ECO's whole-block route, which the ECO's slew repair
  did not prevent; the swap stage's faster driver took it to 333.5 ps. The ECO now splits
  such wire-bound nets, but only those held by the test controls (the scan enable tree,
  23 nets in route-5, all now under the limit): a trial that also split functional nets
  missed setup by 109 ps after the route, because the ECO's repairs see a new net without
  its wires. This is the third pass in which the slew repair fixed the nets it aimed at and
  the whole-block route left another one over (route-3, route-4, route-5).
- Mutants: 24 of 30 caught in the all-modules draw, where 26 are needed. None of the six
  survivors changes a port in any cycle, and the bench may not look inside the design;
  the row gives the reason for each.
- The ECO still routes the whole block again. Routing only the changed nets and their
  neighbours crashed the detailed router with signal 11 for the third time in route-3,
  and a probe on route-4's block stopped with DRT-1231 after 53 minutes. What that route
  changes, the swap stage (`eco-swap`) mends where a threshold-voltage swap can: in
  route-5 it took setup from -33.2 to +7.0 ps and hold from -9.5 to +0.61 ps.

Open area work: the delay-oriented ABC script costs about 15,800 cells at 40 taps against
Yosys's own script (run synth-trial). Its sizing steps take the longest path as their
target, since the script sets none.

## RTL freeze

The RTL is frozen at commit 297a287. The clock tree, routing and the ECO called for no RTL
change. From here an RTL change needs a reason from a report, a review or a failing test,
named in its commit.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's self-check, the four-state reset check in Icarus, the sign-off command's function checks (lock, design,
bench, mutants, coverage), the flow through global placement with its constraint, macro,
supply and floorplan checks in both modes, and `signoff run --early` on the placed
database. On a clean clone of commit 2f47388 it took 24 minutes on this machine's 15 cores, beside an 11-thread detailed route.

Other targets: `make synth`, `floorplan`, `pdn`, `scan`, `global_place`, `place`, `cts`,
`route`, `eco`, `eco-swap`, `finish` (each restarts from the stage whose inputs changed;
`eco` repairs clock slew, signal slew, setup and hold on the extracted routed block and
routes the block again; `eco-swap` then mends what that route left by threshold-voltage
swaps, which change no wire), `make views` (the hand-off views in build/views: Liberty at SS, TT and FF, LEF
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
(default 4); run route-5 used `make signoff THREADS=11`, and its stages from the ECO on
and the sign-off run took about 1 h 44 min (route-4's, from the clock tree on, 2 h 58 min). The targets that read the finished block (`views` aside) build nothing, and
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
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records and the layout picture |
