==================================================
Power of release 1.1 and release 1.2 on extraction
==================================================

Both blocks were measured by the same power script (``scripts/power.tcl``
with ``scripts/power_sim.sh``, unchanged since commit 4d170ee) on their own finished
database and extraction, at TT, with the gate-level runs of each release's
own testbench giving the activity. Release 1.2 is run route-15 (``make
signoff``). Release 1.1 was built again from a clean clone of commit 2bdbf13
with ``make build/flow/final.gds THREADS=11``; its first detailed route pass
(23,729 violations), its swaps (setup +28.68 ps, hold +1.22 ps) and its
power came out exactly as in run route-13, so the block is route-13's::

    release 1.1  workload 16   25.9924  1.0000
                 four      4    8.4460  0.3249   0.35   PASS
                 idle      0    2.5845  0.0994   0.15   PASS
    release 1.2  workload 16   23.9132  1.0000
                 four      4    7.1862  0.3005   0.35   PASS
                 idle      0    1.5948  0.0667   0.15   PASS

Power by unit in mW, each unit's own cells (the clock tree's cells are one
line of their own)::

    unit              16 channels      four channels    idle
                      1.1     1.2      1.1     1.2      1.1     1.2
    u_tap_array     12.7198 12.6133   3.2662  3.2068   0.1225  0.0912
    u_rotator        0.6582  0.6652   0.1800  0.1810   0.0139  0.0126
    u_replica_gen    1.4864  1.4936   0.3923  0.3954   0.0125  0.0125
    u_wipeoff        0.5422  0.5351   0.1476  0.1459   0.0182  0.0186
    u_sequencer      0.3083  0.1890   0.2782  0.0899   0.2686  0.0487
    u_sample_writer  0.0496  0.0492   0.0496  0.0492   0.0499  0.0495
    u_drain_buffer   0.5995  0.5959   0.1571  0.1563   0.0114  0.0108
    u_totals_rmw     0.4774  0.4780   0.1338  0.1333   0.0206  0.0202
    u_readout        0.0653  0.0650   0.0333  0.0332   0.0202  0.0203
    u_shape_unit     0.2374  0.2485   0.0783  0.0803   0.0201  0.0203
    u_stream_out     0.0633  0.0673   0.0205  0.0213   0.0068  0.0068
    u_ring_node      0.0390  0.0357   0.0385  0.0359   0.0390  0.0360
    u_config_shadow  0.1209  0.0426   0.1206  0.0427   0.1214  0.0433
    u_config_core    0.0660  0.0877   0.0629  0.0682   0.0620  0.0625
    u_sample_ram     0.0428  0.0433   0.0176  0.0178   0.0093  0.0094
    u_state_ram      0.0519  0.0606   0.0182  0.0206   0.0068  0.0069
    u_totals_ram     0.1972  0.2016   0.0606  0.0620   0.0169  0.0170
    clock tree       8.1966  6.3662   3.3613  2.4176   1.7476  1.0938
    other            0.0719  0.0760   0.0299  0.0292   0.0169  0.0145
    total           25.9936 23.9140   8.4464  7.1865   2.5846  1.5949

The sequencer falls from 0.27 to 0.05 mW at idle and the configuration shadow
from 0.12 to 0.04 mW, because their register groups are now gated. The tap
array's own cells change little; its saving is in the clock tree, which
falls by 0.65 mW at idle and 1.83 mW at 16 channels.

The clock network by branch in mW (cells of every unit and of the clock
tree)::

    branch                          16 channels      four channels    idle
                                    1.1     1.2      1.1     1.2      1.1     1.2
    clk tree above the gates        1.5892  1.0213   1.5892  1.0213   1.5892  1.0213
    ring_clk tree                   0.1197  0.0322   0.1197  0.0322   0.1197  0.0322
    clock gates                     0.2096  0.0501   0.1006  0.0289   0.0513  0.0193
    clk tree below the gates        6.4797  5.3039   1.6444  1.3553   0.0307  0.0314
    registers on clk, ungated       0.4610  0.2291   0.4421  0.2181   0.4372  0.2154
    registers on ring_clk           0.1192  0.0300   0.1190  0.0301   0.1193  0.0301
    registers below gates           7.3072  7.3045   1.9111  1.9195   0.0505  0.0550
    clock cells not traced          0.0000  0.0000   0.0000  0.0000   0.0000  0.0000
    SRAM clock pins (in the trunk)  0.0877  0.0877   0.0877  0.0877   0.0877  0.0877


The trunk above the gates falls from 1.59 to 1.02 mW in every workload, since
it no longer reaches 88 tap gates and the sequencer's and shadow's ungated
registers. Below the gates the two array trees replace 88 padded tap
branches, which saves 1.18 mW at 16 channels. The registers below the gates
draw the same as before, and at idle the tree and registers below the gates
stay stopped (0.09 mW together). At idle the trunk's 1.02 mW is 64% of the
block's 1.59 mW, so the trunk is still where idle power goes.

Not run: the power of release 1.0 on extraction.
