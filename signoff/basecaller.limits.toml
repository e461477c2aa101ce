# Base caller, one quadrant: limits of the specification
kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_64x256 = 1.6
macro_mw.fakeram7_256x32 = 1.2

# Main clock, functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# Same port, scan shift mode
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Pulse records in, west edge: the detector abuts the block
[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Base calls out, east edge: the read buffer sits across the quadrant
[[timing.port]]
name = "call_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.610]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 12

# Sustained workload: new pulses per cycle over 256-pulse bursts
[[goal]]
figure = "bench_new_pulses_per_cycle"
min = 0.85

# Seven macros: two 256x128, three 64x256, two 256x32
[[goal]]
figure = "macro_area_um2"
min = 8179

# Outline fixed at RTL freeze: 1.6:1 east-west at 48% starting utilization,
# 270.648 x 170.100 um
[[goal]]
figure = "die_area_um2"
min = 46030
max = 46045
