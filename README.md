# Kirkbean-CORR

Kirkbean-CORR is the Galileo E5 AltBOC pilot correlator of a survey GNSS receiver: 16
channels time-share one datapath at 1.023 GHz, each with 40 fine taps at 0.1-chip spacing
and four code-only sideband correlators, summed into 32-bit epoch totals that leave on a
128-bit AXI4-Stream with a phase snapshot and a multipath shape metric per channel.
Firmware configures it over a 100 MHz register ring. It is one flat hard macro in ASAP7
with six SRAM macros. The specification is [doc/spec.rst](doc/spec.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst).

![Routed layout (run route-2)](runs/final.png)

The picture is the routed block of run route-2: the sample RAM on the west edge, the state
RAM west of centre on the south edge, the four totals banks in facing pairs on the
south-east, the tap array and the rest of the logic above them. The placed block is in
[runs/place.png](runs/place.png).

## Targets and results

Figures name the run (records in [runs/](runs/README.rst)) and the RTL commit they come
from. The block is not signed off. Its last whole sign-off run (run route-2, RTL 297a287,
flow scripts of commit fc64f20) gave SIGNOFF FAIL with 24 checks passed, slack, clocks and
electrical failed and mutants open; every miss is a row in [signoff/pending](signoff/pending).

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS with 5% OCV, `func` | slack >= 0 at 977.5 ps | +21.5 ps (sign-off, extracted) | route-2, 297a287 |
| hold, `func` | slack >= 0 | -3.6 ps at FF on one scan hop | route-2, 297a287 |
| hold and removal, `shift` | slack >= 0 | -110 ps at SS on the scan inputs' first hops (16 endpoints); removal -15 ps at the reset synchronisers | route-2, 297a287 |
| clock pin slew | at most 60 ps at TT | 141 ps worst, 88 of 12,442 pins over | route-2, 297a287 |
| signal slew | Liberty's 320 ps | 449 ps worst, 65 pins over, all on scan enable nets | route-2, 297a287 |
| clock tree | | clk insertion 454 ps mean at SS, register skew 70 ps after the tree | route-2, 297a287 |
| ring clock, 10 ns | slack >= 0 | met (sign-off, both modes) | route-2, 297a287 |
| modes `func` and `shift` | both constrained | sdc, constrained and exceptions pass in both modes | route-2, 297a287 |
| clock-domain crossings | every crossing listed | 9 entries, all pass | route-2, 297a287 |
| outline | 1.4 : 1 at 48% | core 229.4 x 163.9 um, 48.0% at floorplan, 51.9% placed | route-2, 297a287 |
| pin sides | samples west, stream east, ring north | 253 pins, none misplaced | route-2, 297a287 |
| layers | signal M1 to M7, power M8 and M9 | signal M2 to M7, nothing above M7; straps on M8 and M9 at 30.0 and 33.2 um | route-2, 297a287 |
| M7 reservation | a third of the tracks | 7 stripes, 33.3% of the width, no supply inside | route-2, 297a287 |
| SLVT share | at most 32% of cells | 10.8% | route-2, 297a287 |
| static IR drop | at most 2% per rail | 1.43% (10.0 mV) | route-2, 297a287 |
| DRC, LVS, routing | clean | clean | route-2, 297a287 |
| power, 16 channels | | 43.9 mW with macros (sign-off, TT); 28.6 mW standard cells (power script) | route-2, 297a287 |
| idle power | at most 15% of full load | 13.8% (power script, TT, finished block) | route-2, 297a287 |
| four-channel power | at most 35% of full load | 35.4%, missed (power script, as above) | route-2, 297a287 |
| burst | at most 140 cycles | 137 | route-2, 297a287 |
| channel switch | at most 12 cycles | 10 | route-2, 297a287 |
| size | about 50,000 cells (ceiling 100,000) | 73,622 cells synthesised, 84,793 placed with taps, tree and repair | route-2, 297a287 |

## What is closed and what is open

Closed: the whole RTL at full size with `FINE_TAPS` 40, the reference model and its cases,
the testbench's eleven runs on RTL and on the synthesised and final netlists, line and
branch coverage above 90%, the constraints for both modes, the crossings, and the layout
through fill and GDS with DRC, LVS, routing, grid, IR drop and equivalence passing. The
project's own scripts pass on the finished block except the power script's four-channel
ratio.

Open, each a row in [signoff/pending](signoff/pending):

- Hold on the scan inputs' first hops in `shift` (-110 ps), removal at the reset
  synchronisers in `shift` (-15 ps) and the slew on the scan enable nets (449 ps). The
  first two came from the flow's reading of the shift constraints on top of func's, which
  kept func's case analysis on the scan inputs and func's bound on the raw resets, and the
  last from repair_design leaving the held scan enable nets alone. The flow is fixed
  (commits 8737420, a171457 and 871bfe1), but no routed block has been built with the
  fixes yet.
- Hold on one scan hop in `func` (-3.6 ps at FF). The ECO's func hold repair stopped at
  -106.7 ps on a scan input path that it cannot mend in func; that this left the hop is
  our reading of the log, not yet shown by a rerun.
- Clock pin slew at TT (141 ps against 60). The worst pins hang on leaf buffers that the
  tree builder placed across a macro from their registers. The tree stage now moves such
  buffers to the centre of their sinks (commit 672eb74); on its own run that removed the
  bank 0 and state RAM cases and cut hold buffers to 7,450, but it has not been routed.
- Four-channel power at 35.4% against 35%, with most of the idle power in the clock tree.
- Mutants: 24 of 30 caught in the all-modules draw, where 26 are needed. The six
  survivors gave port traces identical to the unmutated design's in every bench run and
  in an extra run with 23 core resets, and the tool's equivalence proofs stop at 20 s of
  CPU on this design, so the row's reason starts with 'tool:'. That port trace comparison
  stands in for the proof; it was run outside the repository and is not committed.
- A known weakness of the clock tree of run route-2: the state RAM's capture branch
  arrives about 135 ps after the register mean at FF, because the tree builder placed its
  first buffer on the far side of the macro; the ECO's hold repair covers it, and the
  buffer move above removes the cause in the next build.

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
database. It took 17 minutes on this machine's 15 cores.

Other targets: `make synth`, `floorplan`, `pdn`, `scan`, `global_place`, `place`, `cts`,
`route`, `eco`, `finish` (each restarts from the stage whose inputs changed; `eco` repairs
slew, setup and hold on the extracted routed block and routes the changed nets again),
`make views` (the hand-off views: Liberty at SS, TT and FF, LEF abstract, netlist, SPEF,
GDS and the constraints of both modes, in build/views), `make check-floorplan`,
`make power NETLIST=build/flow/final.odb` (the power script: idle, four and 16 channels at
TT from gate-level runs of the bench), `make scan-sim NETLIST_DB=build/flow/final.odb` (the
scan shift simulation of every chain), `make xcheck` (the four-state reset check of the RTL in
Icarus), `make bench`, `make cases` (regenerates the test
cases from the reference model) and `make signoff` (the whole sign-off run on the finished
layout, then the project's own scripts on it). `THREADS` pins the thread count (default 4).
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
