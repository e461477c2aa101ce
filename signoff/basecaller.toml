# Base caller sign-off configuration
include = "signoff/basecaller.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The 900 MHz grade's period in func. The flow lays the block out at 1,000 ps,
# the SDC's own default, and -D period_ps=1000 times the layout at 1 GHz.
[vars]
period_ps = "1111"

[[mode]]
name = "func"
sdc = ["flow/basecaller.sdc"]
vars = { CLOCK_PERIOD_PS = "$period_ps" }

[[mode]]
name = "shift"
sdc = ["flow/basecaller.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are swapped in and stitched after floorplan and placement"

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# Reset: its delay leaves rst_n 357 ps to call_valid and 467 ps to rec_ready, its two feed-through arcs
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.18]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "clk_core"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Scan ports: 222.2 ps on each side in func, 20% of the 900 MHz period, fixed by the tester and the neighbours
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2222]
output_ns = [0.0, 0.2222]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Record and call ports keep their functional budgets while the chains shift
[[timing.port]]
name = "rec_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "call_*"
modes = ["shift"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.610]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 12
