# Kirkbean-CORR

Kirkbean-CORR is the Galileo E5 AltBOC pilot correlator of a survey GNSS receiver: 16
channels time-share one datapath at 1.023 GHz, each with 40 fine taps at 0.1-chip spacing
and four code-only sideband correlators, summed into 32-bit epoch totals that leave on a
128-bit AXI4-Stream with a phase snapshot and a multipath shape metric per channel.
Firmware configures it over a 100 MHz register ring. It is one flat hard macro in ASAP7
with six SRAM macros. The specification is [doc/spec.rst](doc/spec.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst).

![Routed layout (run route-6)](runs/final.png)

The picture is the routed block of run route-6: the sample RAM on the west edge, the state
RAM west of centre on the south edge, the four totals banks in facing pairs on the
south-east, the tap array and the rest of the logic above them. The placed block is in
[runs/place.png](runs/place.png).

## Targets and results

Figures name the run (records in [runs/](runs/README.rst)) and the RTL commit they come
from. The block is not signed off. Its last whole sign-off run (run route-6, RTL 297a287,
the ECO and later stages built in a clean checkout of commit 105d3bc by `make
build/flow/final.gds THREADS=11` and `make signoff THREADS=4`, with the stages before the
ECO taken over from run route-4, whose inputs are unchanged) gave SIGNOFF FAIL with 26
checks passed and mutants open. Every timing item of both modes at SS, TT and FF passed,
and so did clock pin slew and signal slew; the electrical check failed only because its
pending row had nothing left to hold open, and the row is removed. That block meets every
physical target, but it carries a fault that the testbench found later (design review
R20), and the RTL has changed since (commit 6e679db). A block built from the changed RTL
has not been finished, so the figures below are those of RTL 297a287. Every miss is a row
in [signoff/pending](signoff/pending).

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS with 5% OCV, `func` | slack >= 0 at 977.5 ps | +6.4 ps (sign-off, extracted) | route-6, 297a287 |
| hold, `func` | slack >= 0 | +0.69 ps at FF, met at SS, TT and FF | route-6, 297a287 |
| hold and removal, `shift` | slack >= 0 | hold +0.69 ps at FF; removal +46.0 ps at FF; met at SS, TT and FF | route-6, 297a287 |
| clock pin slew | at most 60 ps at TT | 53.0 ps worst, none of 12,448 clock pins over | route-6, 297a287 |
| signal slew | Liberty's 320 ps | 299.0 ps worst (SS), none over at SS, TT or FF | route-6, 297a287 |
| port registers | within 5% of the period (48.9 ps) of the mean arrival | met (clocks check); the run printed no figure, route-5 read 46.9 ps at SS | route-6, 297a287 |
| clock tree | | clk: 11,596 registers at 393.3 to 527.3 ps at SS, mean 465.2 ps, skew 134.0 ps; macros 427 to 437 ps (finished block) | route-6, 297a287 |
| ring clock, 10 ns | slack >= 0 | met (sign-off, both modes) | route-6, 297a287 |
| modes `func` and `shift` | both constrained | sdc, constrained and exceptions pass in both modes | route-6, 297a287 |
| clock-domain crossings | every crossing listed | 9 entries, all pass | route-6, 297a287 |
| outline | 1.4 : 1 at 48%, die at most 38,700 um2 | die 232.47 x 166.05 um (38,601.6 um2), 48.0% at floorplan, 51.5% placed | route-6, 297a287 |
| pin sides | samples west, stream east, ring north | 253 pins, none misplaced | route-6, 297a287 |
| layers | signal M1 to M7, power M8 and M9 | signal M2 to M7, nothing above M7; straps on M8 and M9 | route-6, 297a287 |
| M7 reservation | a third of the tracks | 7 stripes, 33.3% of the width, no supply inside; open in the LEF | route-6, 297a287 |
| SLVT share | at most 32% of cells | 11.7% | route-6, 297a287 |
| static IR drop | at most 2% per rail | 1.42% (9.95 mV) | route-6, 297a287 |
| DRC, LVS, routing | clean | clean | route-6, 297a287 |
| power, 16 channels | | 42.9 mW with macros (sign-off, TT); 28.63 mW standard cells (power script) | route-6, 297a287 |
| idle power | at most 15% of full load | 8.4%, 2.39 mW (power script, TT, finished block) | route-6, 297a287 |
| four-channel power | at most 35% of full load | 31.3%, 8.95 mW (power script, as above) | route-6, 297a287 |
| burst | at most 140 cycles | 137 | route-6, 297a287 |
| channel switch | at most 12 cycles | 10 | route-6, 297a287 |
| size | about 50,000 cells (ceiling 100,000) | 73,622 cells synthesised (sign-off's count), 80,470 placed without taps and fill | route-6, 297a287 |

## What is closed and what is open

Closed: the whole RTL at full size with `FINE_TAPS` 40, the reference model and its cases,
the testbench's twelve runs on RTL (on the synthesised and final netlists, the eleven runs
that the bench had at run route-6), line and branch coverage above 90%, the constraints for both modes, the crossings, and the layout
through fill and GDS with DRC, LVS, routing, grid, IR drop, equivalence and the port
register skew passing. Setup, hold, recovery, removal, clock pin slew and signal slew pass
in both modes at SS, TT and FF on sign-off's extraction (run route-6, RTL 297a287). The
hand-off views are written by `make views` and pass `make check-views` on the block of run
route-5. The project's own scripts pass on the block of run route-6: the scan shift
simulation of all 17 chains, the four-state reset check, the power script, the floorplan,
layer and scan check, and the clock arrival report.

Open, each a row in [signoff/pending](signoff/pending) where the sign-off command or a
script of ours reports it:

- The block of the changed RTL. Fault R20 of the design review: a commit applied in the
  cycle in which the sequencer starts an epoch gave that epoch the old enables with the new
  settings and configuration number, so its packet named the wrong configuration. The
  config run's sweep of commits across epoch starts fails on RTL 297a287 (7 errors, one for
  each commit that lands in the start cycle) and passes on commit 6e679db, which copies the
  epoch settings one cycle after the enables. Every figure above comes from 297a287; the
  views of run route-5 carry the fault. The block must be built again from the changed RTL
  and signed off before release 1.0; that build, run route-7, has been through the ECO and
  its route (setup met, hold -7.15 ps and no slew miss on the ECO's extraction), and the
  swap stage, sign-off and views have not finished.
- Mutants: 24 of 30 caught in the all-modules draw, where 26 are needed. None of the six
  survivors changes a port in any cycle, and the bench may not look inside the design;
  the row gives the reason for each. Three attempts are recorded there: the directed
  runs, a reset swept over 160 cycles around a packet header, and the random run.
- The ECO still routes the whole block again. Routing only the changed nets and their
  neighbours crashed the detailed router with signal 11 for the third time in route-3,
  and a probe on route-4's block stopped with DRT-1231 after 53 minutes. What that route
  changes, the swap stage (`eco-swap`) mends where a threshold-voltage swap can: in
  route-6 it took setup from -35.8 to +6.4 ps and hold from -8.3 to +0.69 ps.
- The ECO's repeater rule for weak drivers with one or two far sinks (commit a2a1d89) has
  not yet run through a route.

Open area work: the delay-oriented ABC script costs about 15,800 cells at 40 taps against
Yosys's own script (run synth-trial). Its sizing steps take the longest path as their
target, since the script sets none.

## RTL freeze

The RTL was frozen at commit 297a287. The clock tree, routing and the ECO called for no RTL
change. One change followed from a failing test: commit 6e679db copies a commit's epoch
settings one cycle after its enables and `run` (design review R20), because a commit
applied in an epoch's start cycle split across that epoch; the config run's sweep of
commits across epoch starts fails on 297a287 and passes on 6e679db. The change adds one
clock gate and no port. Synthesis counted 73,780 cells against 73,628 before (Yosys's
statistics; the rebuild, run route-7, has not finished). From here an RTL change needs a
reason from a report, a review or a failing test, named in its commit.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's self-check, the four-state reset check in Icarus, the sign-off command's function checks (lock, design,
bench, mutants, coverage), the flow through global placement with its constraint, macro,
supply and floorplan checks in both modes, and `signoff run --early` on the placed
database. On a clean clone of commit 86662dc it took 16 minutes on this machine's 15 cores, beside an 11-thread detailed route.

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
and the sign-off run took about 1 h 44 min (route-4's, from the clock tree on, 2 h 58 min).
Run route-6 built its stages at 11 threads and ran sign-off at 4 (about 47 minutes). The targets that read the finished block (`views` aside) build nothing, and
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
