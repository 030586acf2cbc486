=========================================
Clock tree and global routing, first pass
=========================================

The placed block of run place-2 (RTL commit 5c3f6f6, unchanged since commit
297a287) went through ``make cts`` and the global-routing part of
``make route`` at 8 threads. Timing is read at SS for setup and FF for hold,
with 5% derates and propagated clocks.

Clock tree (``build/flow/reports/cts.txt``)::

    Clock arrival in ps (registers: min, mean, max; macro clock pins: min, max)
    clk      ss registers 11596   414.4  461.1  492.6  skew  78.2  macros 7   442.6  475.7
    clk      ff registers 11596   245.0  277.9  307.3  skew  62.3  macros 7   263.4  287.5
    ring_clk ss registers   846   212.0  230.3  247.1  skew  35.1
    Instances added by setup repair 0, by hold repair 15536
    wns max 0.00
    worst slack min -29.04

The 130 clock gates were moved to ICGx2 in LVT and the tree built with
BUFx12. The seven SRAM clock pins were taken off the net before the tree and
joined to register leaf nets after it, so they arrive with their registers
(442 to 476 ps against a register mean of 461 ps at SS). Setup is met at SS.
Hold repair at FF added 15,536 buffers and left a worst hold slack of -29 ps;
that count is far above what the SRAM pins alone need and is the first thing
to read in the next pass.

Global routing (``build/flow/reports/route.txt``) on M2 to M7, with the M7
stripes kept as obstructions::

    Global route: no overflow after congestion iterations
    After repair at global route
    wns max 0.00
    worst slack min -47.96
    tns min -3787.77

M2 carries 48% of its capacity, M3 39%, M7 2%; there is no overflow on any
layer, including the bank channels. Setup stays met after repair at global
route. Hold at FF is -48 ps worst and -3.8 ns in total.

Detailed routing was started at 8 threads on the globally routed database.
Its first iteration reported ``Completing 60% with 10003 violations`` 35
minutes in and had not moved on half an hour later, with the router holding
about 31 GB; it was still running when this record was written, so no DRC
count is given.

Not finished in this pass: detailed routing, antenna repair, fill, GDS, the
ECO for the remaining hold misses, and the whole sign-off run. Slew misses of
up to 37 ps remain on a few clock gate enables.

Later in the same pass detailed routing finished after 2 h 17 min with 0
violations (24,046 after the first iteration), and ``make finish`` wrote the
final database and GDS (picture ``final.png``). The whole sign-off run on it
(3,262 s) ended::

    SIGNOFF FAIL kirkbean_corr (not signed off): 22 passed; failed: crossings, ir, slack, clocks, electrical, record; open: mutants
    setup_slack_ns=0.015917 hold_slack_ns=-0.10008 power_mw=43.759

Setup, equivalence, LVS, DRC, routing, placement, grid, power and gate-level
simulation pass. Open: hold (-45 ps at FF in func on 371 endpoints, -100 ps
in shift from scan_in[6]), removal of rst_n in shift (-56 ps), 50 clock pins
over the 60 ps slew limit at TT, 65 signal slew misses, 39 unbuffered ports,
static IR drop 5.1% against 2%, 1,006 crossings without a [[crossing]] entry,
and no runs/signoff.csv row yet. These are not yet rows in signoff/pending.
