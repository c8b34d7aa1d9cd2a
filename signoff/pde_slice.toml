# pde_slice sign-off configuration

include = "signoff/pde_slice.limits.toml"
design = "designs/pde_slice.json"

[files]
synth = "build/flow/pde_slice/results/asap7/pde_slice/base/1_2_yosys.v"
odb = "build/flow/pde_slice/results/asap7/pde_slice/base/6_final.odb"
gds = "build/flow/pde_slice/results/asap7/pde_slice/base/6_final.gds"

# Power over the sustained workload's load window, which the bench marks with its figures
[power]
from_ns = "load_start_ns"
to_ns = "load_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/pde_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pde_slice_shift.sdc"]

# Port budgets. Inputs come from registers in the top's strip and outputs go to registers there;
# the derivation stands in the functional SDC. Both modes use the same figures, scan ports in shift aside.
[[timing.port]]
name = "core_clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
input_ns = [0.03, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "in_*"
input_ns = [0.03, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_*"
input_ns = [0.03, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "det_*"
input_ns = [0.03, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "busy"
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan inputs come from lockup latches in the strip, which open on the falling edge
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [4.9, 5.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan outputs drive the top's scan_out ports (5 ns) through up to 630 um of the top's route
[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
input_ns = [0.03, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The slice alone, driven and checked at its ports, for faults that the top's bench reaches too rarely
[[extra_bench]]
top = "slice_ports_tb"
files = ["tests/unit/slice_ports_tb.sv"]
plusargs = ["+case=sparse"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the flow after synthesis; the RTL ties scan_out low"

[[allow]]
what = "constant_output"
names = ["det_data[32]", "det_data[33]", "det_data[43]", "det_data[44]", "det_data[45]", "det_data[52]", "det_data[53]", "det_data[54]", "det_data[55]", "det_data[63]"]
reason = "windows start on the 4-pixel cell grid, so x and y are multiples of 4; the slice's x counts within its stripe and stays below 256, y below 2048; the record kind is 1 or 2"

[[allow]]
what = "unread_input"
names = ["in_last"]
reason = "the slice counts the beats of a row itself and never relies on the stream's last flag, which the distributor still passes on in the slice's port list"
