==========================================
Power of release 1.1 on its own extraction
==========================================

Until release 1.1 the power script read the finished database with wire
estimates from placement, although the finish stage writes the routed block's
extraction. The script now reads ``build/flow/final.spef`` when it is given
the finished block (``make signoff`` passes it), and it stops when a net that
has a driver and a load is missing from the SPEF. The only drivers left out
are the tree builder's 1,065 dummy loads (``clkload*``), whose outputs drive
no net. It also breaks every workload down by unit and the clock network by
branch.

Both runs below read release 1.1's finished block (run route-13, commit
2bdbf13) and the VCDs of that run's power step, so the activity is the same
and only the parasitics differ::

    NETLIST=build/flow/final.odb SPEF=build/flow/final.spef POWER_DIR=... openroad ... scripts/power.tcl
    NETLIST=build/flow/final.odb POWER_DIR=... openroad ... scripts/power.tcl

.. list-table:: Release 1.1, standard-cell power at TT in mW
   :header-rows: 1

   * - workload
     - estimated from placement
     - extracted
     - change
   * - 16 channels
     - 24.51
     - 25.99
     - +6.0%
   * - four channels
     - 7.83 (31.95%)
     - 8.45 (32.49%)
     - +7.8%
   * - idle
     - 2.26 (9.22%)
     - 2.58 (9.94%)
     - +14.4%

The change of basis moves all three results up and both ratios up by about
half a point. Nearly all of it is in the clock tree, whose wires the
placement estimate undercounts (6.73 to 8.20 mW at 16 channels, 1.42 to
1.75 mW at idle). Every unit's own cells are within 2% of the estimate. From
here on the release figures are on extraction, and release 1.1's extracted
figures are the baseline for release 1.2.

Where the power goes
====================

From the extracted run, in mW::

    unit              cells  workload      four      idle idle share
    u_tap_array       29979   12.7198    3.2662    0.1225    4.7%
    u_replica_gen      5673    1.4864    0.3923    0.0125    0.5%
    u_sequencer        1415    0.3083    0.2782    0.2686   10.4%
    u_config_shadow    2341    0.1209    0.1206    0.1214    4.7%
    clock tree         3127    8.1966    3.3613    1.7476   67.6%
    total             70586   25.9936    8.4464    2.5846  100.0%

    branch                          cells  workload      four      idle
    clk tree above the gates          175    1.5892    1.5892    1.5892
    ring_clk tree                     193    0.1197    0.1197    0.1197
    clock gates                       131    0.2096    0.1006    0.0513
    clk tree below the gates         2759    6.4797    1.6444    0.0307
    registers on clk, ungated         333    0.4610    0.4421    0.4372
    registers on ring_clk             846    0.1192    0.1190    0.1193
    registers below gates           11263    7.3072    1.9111    0.0505
    SRAM clock pins (in the trunk)      7    0.0877    0.0877    0.0877

Four channels come to idle plus a quarter of the rest (2.58 + 23.41/4 =
8.43 mW), so nothing that scales with the channels is left running without
one. What does not scale is the full-rate part of the tree. The clk trunk
above the gates takes 1.59 mW in every workload, 61% of idle and 19% of
four channels, and the 333 ungated registers on clk take 0.44 mW more.
Below the gates the tree and its registers stop at idle (0.08 mW together).

The trunk reaches 131 gates and 333 ungated registers across the die. A
count of the trunk's buffers by the sinks below them (243 buffers on both
clocks, 1.68 mW) puts 0.46 mW on the tap array's 89 gates, 0.33 mW on the
sequencer's 204 ungated registers, 0.19 mW on the two halves of the
configuration logic and 0.07 mW each on the generator and the rotator. Only
34 of the buffers serve nothing but datapath gates, so moving gates alone
would not shorten the trunk much. The sequencer's registers do not change
at idle; they draw 0.27 mW because their clock pins toggle every cycle.
The configuration shadow's 846 registers on ring_clk are written only by
ring writes and status updates, and draw 0.12 mW for the same reason.

Missing parasitics are caught
=============================

A copy of the SPEF without the section of its first net (``*D_NET *1``, net
``_127564_``) was read in the same way. The script stopped with exit status 2
before reading any activity::

    power: error: 1 nets of build/flow/final.odb have no parasitics and 0 have some in bad.spef, first _127564_
