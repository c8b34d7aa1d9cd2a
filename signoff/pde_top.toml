# pde_top sign-off configuration

include = ["signoff/pde_top.limits.toml", "flow/pde_top/bumps.toml"]
design = "designs/pde_top.json"
# The engine is eight slices of 70,000 cells under a top with its own 20,000: every tool's time-out
# five times the default (at three, the mutants' spread run on top run 2 timed out after 45 minutes)
patience = 5

# The routed slice's timing views; CI's early run on the synthesised top passes the placed slice's.
# The LEF is the one the top was placed and routed with, whichever stage it came from.
[vars]
slice_views = "build/flow/pde_slice/abstract_final"

[files]
synth = "build/flow/pde_top/results/asap7/pde_top/base/1_2_yosys.v"
odb = "build/flow/pde_top/results/asap7/pde_top/base/6_final.odb"
gds = "build/flow/pde_top/results/asap7/pde_top/base/6_final.gds"

# Power over the sustained workload's load window, which the bench marks with its figures
[power]
from_ns = "load_start_ns"
to_ns = "load_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/pde_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pde_top_shift.sdc"]

# Clock ports and the asynchronous resets
[[timing.port]]
name = "*_clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*_rst_n"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Stream and ring ports while shifting, at the functional figures
[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "det_*"
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan ports while the engine runs, when scan_en is held low
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "pde_slice"
lef = "build/flow/pde_slice/abstract/pde_slice.lef"
gds = "build/flow/pde_slice/results/asap7/pde_slice/base/6_final.gds"
lib = { slow = "$slice_views/pde_slice_ss.lib", typical = "$slice_views/pde_slice_tt.lib", fast = "$slice_views/pde_slice_ff.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each synchronised in its own domain; the other domain takes that synchronised reset through a synchroniser of its own"

[[inserted]]
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL joins each slice chain to its scan ports and ties scan_out[32] low; the flow adds the top's scan flip-flops and the lockup latches to the chains after synthesis, so each slice's scan inputs take another driver, and they reach only scan inputs of flip-flops, which scan_en = 0 leaves unread"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.slice_rst_n[0]", "u_reset_sync.u_ring_sync.data_out"]
modes = ["func"]
reason = "each domain's synchronised reset, taken into the other domain through a two-stage synchroniser of its own"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_regs.core_ack", "u_cfg_regs.core_refuse", "u_ring_node.ring_request"]
reason = "four-phase handshake between the ring node and the configuration registers; each level is synchronised by two stages"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.ring_write", "u_ring_node.ring_wdata", "u_ring_node.answer_addr"]
reason = "the ring node holds the access stable while ring_request is raised; the core captures it once the synchronised request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.core_status", "u_cfg_regs.core_rdata"]
reason = "the core holds its answer stable while core_ack is raised; the ring node captures it once the synchronised acknowledge is seen"

[[allow]]
what = "constant_output"
names = ["det_tdata[32]", "det_tdata[33]", "det_tdata[43]", "det_tdata[44]", "det_tdata[45]", "det_tdata[63]"]
reason = "windows start on the 4-pixel cell grid, so x and y are multiples of 4; y stays below 2048, since a level has at most 1080 rows; the record kind is 1 or 2"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain enters or leaves a slice"
