include = "signoff/kirkbean_corr.limits.toml"
design = "design.json"
patience = 12

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# functional mode first: it is the main mode
[[mode]]
name = "func"
sdc = ["constraints/kirkbean_corr.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/kirkbean_corr.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# macros: views from the kit, simulation models of our own
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[power]
workload = "test=workload"

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

# Registers of the RTL whose bits synthesis merged, dropped or renamed. On RTL 6e679db (run
# route-7) the rtl check paired these by name where it could, and its name pairs of the array
# bits were wrong: synthesis maps each of the four register arrays into words of several
# entries, so that a netlist bit such as u_replica_gen.centre_octant[0][4] has no bit of that
# name in the RTL, whose entries are three bits wide. The check then dropped every pairing by
# behaviour and listed 11,017 registers as differing, all behind registers that it had left
# without a partner. Listed here, they are paired by behaviour only: with this list the
# check proved 38,563 of its 38,564 compare points, and the last one rests on its random
# cycles. The four arrays alone were not enough (the reset pipeline registers were then
# left without a partner). On RTL 297a287 the check needed no list (run route-6).
[[retimed]]
registers = ["u_*.unit_rst_n", "u_config_core.local_reset_n", "u_ring_node.local_reset_n",
             "u_config_shadow.weight", "u_tap_array.select_line", "u_tap_array.sideband_select",
             "u_replica_gen.centre_octant", "u_replica_gen.rotation_sideband",
             "u_readout.pipe_valid", "u_readout.issue_hold", "u_readout.header_beat",
             "u_shape_unit.stage4_product", "u_rotator.broadcast_valid", "u_replica_gen.line_valid",
             "u_replica_gen.stage_b_valid", "u_replica_gen.stage_c_valid"]
reason = "synthesis merges equal registers (the units' reset pipeline registers, valid bits that run in step, sideband bits that equal others), drops constant bits of a product and of a header word, and maps the bits of four register arrays into words under other names"

# Clock-domain crossings between clk and ring_clk (specification, "Clocks and resets" and
# "Configuration"). Every control bit crosses through a two-stage sync_cell.
[[crossing]]
scheme = "synchroniser"
from = ["u_config_shadow.commit_request", "u_config_shadow.access_request",
        "u_config_shadow.irq_clear_request", "u_config_shadow.reset_seen",
        "u_config_shadow.status_acknowledge", "u_config_core.commit_acknowledge",
        "u_config_core.access_acknowledge", "u_config_core.irq_clear_acknowledge",
        "u_config_core.core_alive", "u_config_core.status_request"]
reason = "four-phase request and acknowledge levels of the commit, access, interrupt-clear and status handshakes, and the core-alive and reset-seen levels; each is a register output held until the other side answers"

# Words held by the handshakes: the receiving side loads them only on the synchronised
# request or acknowledge, and the sending side holds them until the handshake returns.
[[crossing]]
scheme = "qualified"
from = ["u_config_shadow.weight", "u_config_shadow.shadow_blocks",
        "u_config_shadow.shadow_config_number", "u_config_shadow.shadow_shift",
        "u_config_shadow.shadow_enable", "u_config_shadow.shadow_run"]
to = ["u_config_core.committed_*", "u_config_core.cfg_enable*", "u_config_core.cfg_run*"]
reason = "staged configuration, held by the ring side from commit_request until commit_acknowledge returns; the core loads it on the synchronised commit_request, within six core cycles of the request's rise and so before the next ring edge, the first at which a ring reset could change it"

[[crossing]]
scheme = "qualified"
from = ["u_config_shadow.access_address", "u_config_shadow.access_write",
        "u_config_shadow.access_data"]
to = ["u_config_core.acc_addr*", "u_config_core.acc_write*", "u_config_core.acc_wdata*"]
reason = "register access word, held by the ring side from access_request until access_acknowledge returns; the core loads it on the synchronised access_request, within six core cycles of the request's rise and so before the next ring edge, the first at which a ring reset could change it"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.acc_rdata", "u_config_core.access_refused"]
to = ["u_config_shadow.access_data*", "u_ring_node.access_done_flag*",
      "u_ring_node.access_error_flag*"]
reason = "access read data and refusal, held by the core from the rise of access_acknowledge until the next access ends, through a core reset, since neither has a reset; the ring side loads them on the synchronised access_acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_config_core.status_timing", "u_config_core.status_start_epoch",
        "u_config_core.status_overrun_total", "u_config_core.status_irq",
        "u_config_core.status_epoch_count", "u_config_core.status_drop_total"]
to = ["u_config_shadow.*_seen*"]
reason = "status words, loaded by the core only while core_alive is high and status_request and the synchronised status_acknowledge are both low, and held from status_request until the acknowledge returns, through a core reset, since the core raises core_alive again only after the ring has seen the reset (a second core reset within a few ring cycles of the first is the exception that the specification lists, where both words hold the status fields' reset values); the ring side loads them on the synchronised status_request"

# Resets: the raw resets assert asynchronously and release through two-stage reset
# synchronisers. In shift the synchronisers are bypassed by scan_mode.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync_core.stage1", "u_reset_sync_core.stage2"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released by the two-stage core reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset_sync_ring.stage1", "u_reset_sync_ring.stage2"]
modes = ["func"]
reason = "ring reset, asserted asynchronously and released by the two-stage ring reset synchroniser"
