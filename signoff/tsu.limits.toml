# Jarafuel-TSU sign-off limits, from the specification

kind = "block"
kit = "asap7"
cells = 96000                      # ceiling at twice the planned 48,000 cells

[limits]
ir_drop_pct = 3.0                  # static drop on each rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

# IR power of each macro instance. Each 256x128 record store of the specification is
# built from two upright 256x64 macros, and each of these draws the 256x64 figure.
[power]
macro_mw = { fakeregfile_64x64 = 1.5, fakeram_256x64 = 2.0 }

# Clocks: core 850 MHz, AXI4-Lite 425 MHz divided from core, scan shift 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Unit task and completion ports
[[timing.port]]
name = ["u*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Submission port
[[timing.port]]
name = ["sub_*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# AXI4-Lite port, on aclk
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 1.290]
output_ns = [0.0, 1.290]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Resets, scan and clock ports in functional mode: half the period outside
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Every port in scan shift: half the shift period outside
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Sustained rates, from the workload run
[[goal]]
figure = "bench_injections_per_cycle"
min = 2.0

[[goal]]
figure = "bench_decrements_per_cycle"
min = 2.0

# Sustained rates with STEER_MASK naming one unit of each arc (0x0011), from the masked workload run
[[goal]]
figure = "bench_masked_injections_per_cycle"
min = 2.0

[[goal]]
figure = "bench_masked_decrements_per_cycle"
min = 2.0

# Completion accepted to dependent flit on the ring, uncontended
[[goal]]
figure = "bench_completion_to_ring_cycles"
max = 12

# Outline at RTL freeze: 50% starting utilization and a 6:1 aspect give 435.40 x 72.63 um
[[goal]]
figure = "die_area_um2"
max = 31650
