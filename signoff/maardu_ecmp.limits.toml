# Maardu-ECMP sign-off limits, from the specification's targets.
kind = "block"
kit = "asap7"

# Planned 80,000 cells at LANES = 4; the ceiling is twice that, since synthesis settings alone move the count by half.
cells = 160000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 0.4
macro_mw.fakeram_256x64 = 1.0

# Clock: 1.475 GHz in the functional mode, 100 MHz in scan shift.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.678
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Functional port budgets, from the mean clock arrival at the registers.
[[timing.port]]
name = "hdr_*"
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.340]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Scan shift: the tester's budget on every port.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Sustained workload: four lookups finish every clock.
[[goal]]
figure = "bench_lookups_per_cycle"
min = 4.0

# Outline at RTL freeze: 276.0 x 381.2 um, set by the macro rows and 62% utilization of the free area.
[[goal]]
figure = "die_area_um2"
max = 105300
