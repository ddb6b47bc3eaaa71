include = "signoff/cmp_partition.limits.toml"
design = "designs/cmp_partition.json"
# The partition has about 200,000 cells, some seven times its planned size,
# so every tool gets four times its usual time.
patience = 4

[vars]
stage = "6_final"                # an earlier database, with -D stage=3_place, while the flow is young
results = "build/flow/results/asap7/cmp_partition/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$stage.odb"
gds = "$results/6_final.gds"

# MODES
[[mode]]
name = "full"
sdc = ["constraints/cmp_partition.sdc"]

[[mode]]
name = "reduced"
sdc = ["constraints/cmp_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cmp_partition.sdc"]

# PORT BUDGETS
# The chip budgets less 30 ps for the top's connection, and 700 ps at the
# ports that are registered on both sides of the boundary.
[[timing.port]]
name = "host*"
modes = ["full", "reduced"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.480]

[[timing.port]]
name = "chan*"
modes = ["full"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.430]
against = "pin"                  # the top adds no channel clock insertion (design review S9)

[[timing.port]]
name = "chan*"
modes = ["reduced"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.630]
against = "pin"                  # the top adds no channel clock insertion (design review S9)

[[timing.port]]
name = ["meta*", "mfill*", "free*"]
modes = ["full", "reduced"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]

[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["full", "reduced"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"                        # every port while shifting
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"                        # clocks, resets and static pins
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# BENCH MEMORIES
# The partition holds no SRAM, but it is tested where it stands, in the top's
# bench, which needs the models of the top's macros.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["hrst_n", "ch_rst_n", "ring_rst_n"]
modes = ["full", "reduced"]
reason = "asserted asynchronously and released through a two-flop reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["ch_rst_n"]
modes = ["shift"]
reason = "in shift the tester drives ch_rst_n on scan_clk past the bypassed reset synchronizers; it also clears the glitch-free mux flops, which keep the channel clocks and take no part in shift"

[[crossing]]
scheme = "synchroniser"
from = ["chan_rate_ack"]
reason = "the PHY's copy of chan_rate, taken through u_chan_seq.u_phy_side.u_ack_sync"

[[crossing]]
scheme = "static"
from = ["part_id"]
reason = "channel number tied at the top"

[[crossing]]
scheme = "synchroniser"
from = ["u_chan_seq.u_*_fifo.write_gray*", "u_chan_seq.u_*_fifo.read_gray*", "u_chan_seq.u_desc_fifo.read_ptr[2]", "u_chan_seq.u_done_fifo.read_ptr[4]"]
reason = "Gray pointers of the crossing FIFOs; in the 4-entry descriptor FIFO and the 16-entry completion FIFO the read side's top Gray bit equals the top binary bit, and synthesis keeps it as read_ptr"

[[crossing]]
scheme = "qualified"
from = ["u_chan_seq.u_desc_fifo.storage*", "u_chan_seq.u_read_fifo.storage*"]
reason = "FIFO entries, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_chan_seq.u_cmd_queue.beat_slot*"]
reason = "write beats, held in hclk from before their command enters the descriptor FIFO until the channel side has sent them"

[[crossing]]
scheme = "other"
from = ["u_chan_seq.u_phy_side.select_slow*", "u_clock_ctrl.u_clock_mux.fast_on*", "u_clock_ctrl.u_clock_mux.slow_on*"]
to = ["u_clock_ctrl.u_clock_mux.u_fast_sync.meta*", "u_clock_ctrl.u_clock_mux.u_slow_sync.meta*"]
reason = "handshake of the glitch-free mux: each side's request is formed from the select and the other side's enable, which changes only after the select has settled, and enters a two-flop synchronizer; the bench checks every switch for short pulses"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.busy*", "u_chan_seq.u_cmd_queue.busy*", "u_chan_seq.u_phy_side.busy*"]
reason = "busy bits of the other domain, synchronized ahead of the idle register of each root gate"

[[crossing]]
scheme = "synchroniser"
from = ["u_chan_seq.u_phy_side.rate_current*", "u_chan_seq.u_phy_side.switch_toggle*", "u_chan_seq.u_phy_side.rate_changing*", "u_clock_ctrl.rate_pending_held*"]
reason = "rate-change state of the channel domain, synchronized into hclk for the root gate and into the ring for status"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_ctrl.hclk_enable*", "u_clock_ctrl.ch_enable*"]
reason = "root gate enables, read as ring status"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.threshold_toggle*", "u_regs.rate_sel*", "u_regs.sample_request*", "u_regs.hclk_ack*"]
reason = "ring register toggles, the rate select and the counter sampling handshake"

[[crossing]]
scheme = "qualified"
from = ["u_regs.idle_threshold*", "u_regs.snapshot_*"]
reason = "idle threshold and counter snapshots, copied only after the synchronized toggle or acknowledge shows them settled"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by place after global placement"

[[allow]]
what = "unread_input"
names = ["host_req_addr[0]", "host_req_addr[1]", "host_req_addr[2]", "host_req_addr[3]", "host_req_addr[4]"]
reason = "a request addresses a 32-byte half line, so address bits 4 to 0 are ignored and taken as 0 (Hearne-CMP interface, Host link)"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches end each chain segment that leaves a clock tree"

# POWER
[power]
workload = "test=workload"
