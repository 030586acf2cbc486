============================================
Seventh pass: the block of the changed RTL
============================================

Commit 6e679db changed the RTL for design review R20: the core now copies a
commit's epoch settings one cycle after its enables and ``run``. Every stage
runs again from synthesis, in a clean clone (commit 6e679db for the stages
up to routing, then bbff53a, whose later commits touch only the ECO's
scripts, the testbench and the documents) with ``make ... THREADS=11``.
The run went through the ECO, the swaps and a whole sign-off run, which
failed on one clock pin and on the RTL equivalence check; the clock pin patch
that followed was routed, and the run's build folder was lost before its
swap stage had finished.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - route-4 (RTL 297a287)
     - route-7 (RTL 6e679db)
   * - synthesis, cells (Yosys's statistics)
     - 73,628
     - 73,780
   * - standard cell area at the floorplan, scan flops
     - 10,601.2 um2 (48.0%)
     - 10,578.3 um2 (48.0%)
   * - placed design area
     - 18,237 um2
     - 18,272 um2
   * - tree: cells added by setup and hold repair
     - 1 and 4,140
     - 7 and 3,916
   * - global route after repair: setup, hold (estimated)
     - -0.19 ps, -28.66 ps
     - 0.00 ps, -34.32 ps
   * - detailed route, violations
     - 0
     - 0
   * - detailed route, extracted: setup, hold
     - 0.00 ps, -30.35 ps
     - -33.86 ps (TNS -191.0), -34.62 ps (TNS -1,011.3)

The first detailed route of this run was killed by the kernel's
out-of-memory handler after 1,922 s, at 32.8 GB, while the sign-off run of
route-6 was running beside it, and was started again. The second took
3,808 s.

ECO
===

The ECO's repair on the routed block (``build/flow/reports/eco.txt``):
six clock drivers upsized and one clock net split for slew, four clock nets
split for register or macro clock pins (the state RAM's clock pin, 121.0 ps
at SS, among them), 21 scan enable nets split, 118 slew misses repaired
(152 buffers in 115 nets, 4 cells resized), no setup miss found, and 281
delay cells for 272 func hold endpoints and 3 for 3 in shift: 468
instances added, 912 nets changed. The repeater rule of commit a2a1d89 ran
for the first time and took six functional nets, each with its repeater
beside the driver::

    _007097_ driver 27.9 1 of 3 263.7 327.7
    _007140_ driver 26.6 1 of 3 307.3 318.0
    _013923_ driver 29.6 1 of 2 304.2 527.9
    net5501 driver 51.5 2 of 5 282.8 637.7
    u_totals_rmw.old_total\[79\] driver 0.0 1 of 1 299.1 440.2
    net6083 driver 23.8 1 of 2 257.8 611.7

The repair took 347 s and the whole-block route 3,304 s, with 0 violations.
On the ECO's own extraction (``build/flow/reports/eco.txt``) no pin is over
the slew limit and setup is met; hold misses by a few picoseconds, which is
what the swap stage is there for::

    After the ECO, extracted (func)
    wns max 0.00
    tns max 0.00
    worst slack min -7.15
    tns min -18.20
    After the ECO, extracted (shift)
    wns max 0.00
    tns max 0.00
    worst slack min -11.24
    tns min -11.24

Route-5 and route-6 left two slew misses each at this point (up to 343.2
ps); this one leaves none.

Swaps, fill and the first sign-off run
======================================

The swap stage, fill and GDS followed (commit 99451ac's flow, the same as
bbff53a's up to there). ``make signoff THREADS=8`` took 41 min 54 s and
ended with SIGNOFF FAIL: 25 checks passed; ``rtl`` and ``clocks`` failed;
mutants open (its pending row). Its figures:

.. list-table::
   :header-rows: 1

   * - item
     - route-7, first sign-off run
   * - setup, ``func``, SS (extracted by sign-off)
     - +13.3 ps
   * - hold, FF, both modes
     - +2.70 ps
   * - clock pin slew at TT (limit 60 ps)
     - 75.8 ps on ``u_totals_ram_2.chip_enable$_SDFF_PN0_/CLK``, 1 of
       12,442 pins over, in ``func`` and ``shift``
   * - static IR drop
     - 1.427% (9.99 mV)
   * - power, 16 channels, TT (sign-off)
     - 42.71 mW
   * - standard-cell area (sign-off)
     - 11,731.6 um2
   * - wire length
     - 640,140 um
   * - cells, synthesised (sign-off's count) and placed
     - 73,774 and 80,995
   * - utilisation
     - 51.44%
   * - line and branch coverage
     - 97.67% and 97.70%
   * - mutants, all modules and control logic
     - 25 of 30 and 17 of 20
   * - burst and channel switch
     - 137 and 10 cycles

The project's own scripts passed on the same block: the scan shift
simulation of all 17 chains, the four-state reset check, the power script
(idle 8.29%, 2.343 mW; four channels 31.24%, 8.829 mW), the SLVT share
(9.6%, 7,740 of 80,995 cells) and the floorplan check (0 failures); the
clock arrival report ran.

The RTL equivalence check
-------------------------

The ``rtl`` check pairs the registers of the RTL and of the synthesised
netlist by name, and reported 11,017 of 12,409 registers and six address
inputs of the state RAM as different. Synthesis of the changed RTL merges
equal registers (the units' reset pipeline registers, valid bits that run in
step, sideband bits that equal others), drops constant bits of a product and
of a header word, and maps the bits of four register arrays into words under
other names; a register without a partner then made every register that it
feeds differ. Three probe configurations were run: with only the reset
registers listed as retimed, 1,894 registers still differed; with only the
four arrays, the check failed as well; with the full list now under
``[[retimed]]`` in the sign-off configuration (commit 99451ac), the check
passed (7 of 7 items) in 475 s, with 38,563 of 38,564 compare points
proved and the last one, ``u_readout.pending_channels[1]``, resting on
20,000 random cycles.

The clock pin patch
-------------------

The one pin over the limit sits on a trunk net of the tree
(``clknet_2_2_0_clk_regs``) that also drives tree buffers; the ECO's split
for clock pins takes leaf nets only. Commit ca6d0bc adds a stage,
``make eco-clock``, between the ECO and the swaps: a register or macro
clock pin over 60 ps at SS on a net that also drives tree buffers moves to
the nearest leaf net whose delay its setup and hold allow, with a delay cell
at a data input whose hold would not, and the block is routed again.

Routing only the changed nets was tried twice on this block before the
stage took a whole-block route: with 8 threads the detailed router stopped
with DRT-1231 on ``u_rotator.sideband_register[32]$_DFF_P_/SE`` after about
20 minutes; with 11 threads and that net's wires removed, it stopped with
DRT-1231 on ``u_totals_rmw.stage2_data[33]$_DFF_P_/SE`` in its third pass
after about 41 minutes. Neither net was touched by the patch.

The stage then ran (``make build/flow/final.gds THREADS=11``): the
selection took 108 s and moved one pin,
``u_totals_ram_2.chip_enable$_SDFF_PN0_/CLK`` (86.3 ps at SS) from
``clknet_2_2_0_clk_regs`` to ``ecoleaf_2_net``, 7.0 um away (leaf delay
51.7 ps at SS and 26.6 ps at FF; setup from the register 564.6 ps), with one
delay cell at its scan input, whose hold was 19.4 ps; four nets changed.
The whole-block route took 2,704.8 s and ended with 0 violations (24,189
after its first pass); on its own extraction setup was met and hold was
-7.10 ps in ``func`` and -3.84 ps in ``shift``, for the swap stage to mend.
The stage's last report line, "Register and macro clock pins over 60 ps at
SS", counted the tree's dummy loads as well (4, worst 72.4 ps on
``clkload991/A``, all of them dummy loads); commit a8a1575 counts register
and macro pins only.

The build folder of this run was lost before the swap stage of the patched
block had finished, so the block was built again from a clean checkout
(run route-8).
