=======================================
Standard-cell power on the placed block
=======================================

The power script (``make power NETLIST=build/flow/place.odb``) ran on the
placed database of run place-2 (RTL commit 5c3f6f6). It writes a gate-level
netlist from the database, runs the testbench's workload, four and idle runs
on it in Verilator with the TT cell models, keeps a window of three block
periods (7,680 cycles from sample 256, after configuration), and reads each
VCD into OpenROAD at TT with wire estimates from placement. Every pin was
annotated. Macros are left out; the figures are standard-cell power only.

From ``build/power/power.rpt``::

    workload   channels  power_mW   ratio  limit result
    workload         16   21.4402  1.0000      -      -
    four              4    6.3480  0.2961   0.35   PASS
    idle              0    1.1964  0.0558   0.15   PASS

Idle is 5.6% of the 16-channel load and four channels 29.6%, against limits
of 15% and 35%. The largest idle users are the clock port nets (0.33 mW,
28%), the sequencer (0.27 mW, 22%), the tap array (0.15 mW, 12%) and the
ring-side configuration shadow (0.13 mW, 11%); every gated unit of the
datapath stays below 2%.

These are estimates. There is no clock tree yet, so the clock power is only
that of the two port nets, the parasitics come from placement, and the
readout of one 16-channel packet falls inside the window, which weights the
readout more than a 1 ms epoch would. A run on an earlier placement (RTL
commit 91119b3) gave 5.0% and 29.3%.
