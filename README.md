# Kirkbean-CORR

Kirkbean-CORR is the Galileo E5 AltBOC pilot correlator of a survey GNSS receiver: 16
channels time-share one datapath at 1.023 GHz, each with 40 fine taps at 0.1-chip spacing
and four code-only sideband correlators, summed into 32-bit epoch totals that leave on a
128-bit AXI4-Stream with a phase snapshot and a multipath shape metric per channel.
Firmware configures it over a 100 MHz register ring. It is one flat hard macro in ASAP7
with six SRAM macros. The specification is [doc/spec.rst](doc/spec.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst).

![Placed layout (run place-2)](runs/place.png)

The picture is the placed block of run place-2: the sample RAM on the west edge, the state
RAM west of centre on the south edge, the four totals banks in facing pairs on the south-east, the tap array
and the rest of the logic above them.

## Targets and results

Figures name the run (records in [runs/](runs/README.rst)) and the RTL commit they come
from. The block is not signed off: it has been taken through the clock tree and global
routing, and detailed routing, GDS and the whole sign-off run are still to come.

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS with 5% OCV, `func` | slack >= 0 at 977.5 ps | 0 ps after the tree and at global route (+47 ps placed, ideal clocks) | route-1, place-2, 5c3f6f6 |
| hold at SS and FF | slack >= 0 | -48 ps at FF at global route, 3.8 ns in total | route-1, 5c3f6f6 |
| clock tree | | clk insertion 461 ps mean at SS, register skew 78 ps; SRAM clock pins within the register spread | route-1, 5c3f6f6 |
| ring clock, 10 ns | slack >= 0 | more than 4.8 ns of slack, placed | place-2, 5c3f6f6 |
| modes `func` and `shift` | both constrained | early sign-off passes sdc, constrained and exceptions in both modes | CI, f4d4872 |
| outline | 1.4 : 1 at 48% | core 229.4 x 163.9 um, 48.0% | place-2, 5c3f6f6 |
| pin sides | samples west, stream east, ring north | 253 pins, none misplaced | place-2, 5c3f6f6 |
| layers | signal M1 to M7, power M8 and M9 | signal M2 to M7, straps on M8 and M9 at 30.0 and 33.2 um | place-2, 5c3f6f6 |
| M7 reservation | a third of the tracks | 7 stripes, 33.3% of the width, no supply inside | place-2, 5c3f6f6 |
| SLVT share | at most 32% of cells | 11.8% | place-2, 5c3f6f6 |
| static IR drop | at most 2% per rail | not measured yet (needs the routed grid) | |
| idle power | at most 15% of full load | 5.6% (estimate, placed, no clock tree) | power-1, 5c3f6f6 |
| four-channel power | at most 35% of full load | 29.6% (estimate, as above) | power-1, 5c3f6f6 |
| burst | at most 140 cycles | 137 | bench workload, 5c3f6f6 |
| channel switch | at most 12 cycles | 10 | bench workload, 5c3f6f6 |
| size | about 50,000 cells (ceiling 100,000) | 72,417 cells placed, plus 5,400 taps | place-2, 5c3f6f6 |

## What is closed and what is open

Closed: the whole RTL at full size with `FINE_TAPS` 40 (set from the trial synthesis), the
reference model and its cases, the testbench's eleven runs on RTL, line and branch coverage
above 90%, the constraints for both modes, and the flow through placement with the
floorplan, power grid, scan chains and the M7 reservation checked. The two architecture
changes made with the RTL (the rotation broadcast and the axis-only fine taps) were reviewed
independently and are in [doc/design_review.rst](doc/design_review.rst) as R18 and R19.

Open:

- Mutants: 24 of 30 caught in the all-modules draw, where 26 are needed. The six survivors
  change no port and the tool's equivalence proofs time out on this design; the row is in
  [signoff/pending](signoff/pending).
- Detailed routing, antenna repair, fill and GDS, the hold repair that global routing left
  (-48 ps), and with them IR drop, DRC, LVS, the final power figures and the whole sign-off
  run. The clock tree and global routing are done (route-1, no overflow).

## RTL freeze

The RTL is frozen at commit 297a287. The clock tree and global routing called for no RTL
change. From here an RTL change needs a reason from a report, a review or a failing test,
named in its commit.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's self-check, the four-state reset check in Icarus, the sign-off command's function checks (lock, design,
bench, mutants, coverage), the flow through global placement with its constraint, macro,
supply and floorplan checks in both modes, and `signoff run --early` on the placed
database. It took 24 minutes on this machine's 15 cores.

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
