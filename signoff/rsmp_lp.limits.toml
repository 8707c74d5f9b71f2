# Galop-RSMP resampler macro, low-power mask set: limits from its specification

kind = "block"
kit = "asap7"

# Ceiling at twice the 50,000-cell estimate
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# IR drop and power are judged at the slow corner, with 2 mW for each SRAM
[power]
corner = "SS"
macro_mw.fakeregfile_32x46 = 2.0

# Power is judged over the sustained workload's throughput window alone (edges 1344 to 9344
# of the locked testbench at 904.22 ps), because start-up and drain leave the SRAM clocks gated
from_ns = 1216
to_ns = 8448

# Sample clock, 9 x 122.88 MHz
[[timing.clock]]
name = ["sclk"]
modes = ["func"]
period_ns = 0.90422
uncertainty_ns = [0.008, 0.0272]

# Fabric clock for the AHB-Lite port
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

# Scan shift at 200 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# Sample input, west edge
[[timing.port]]
name = ["din_*"]
modes = ["func"]
input_ns = [0.0, 0.362]

# Timing bus in, south edge
[[timing.port]]
name = ["tbus_s_*"]
modes = ["func"]
input_ns = [0.0, 0.452]

# Timing bus out, north edge
[[timing.port]]
name = ["tbus_n_*"]
modes = ["func"]
output_ns = [0.0, 0.452]

# Resampled output, east edge
[[timing.port]]
name = ["dout_*"]
modes = ["func"]
output_ns = [0.0, 0.452]

# AHB-Lite configuration port and its reset, east edge
[[timing.port]]
name = ["ahb_*", "hresetn"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# Every port during scan shift, against the shift clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Remaining ports, drivers and loads in every mode
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Sustained input rate, two samples a cycle at the sample clock
[[goal]]
figure = "bench_throughput_gsps"
min = 2.21

# Closing input to output, at most 18 cycles
[[goal]]
figure = "bench_max_latency_cycles"
max = 18

# Same latency in every run and slot mix
[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# Outline fixed at RTL freeze: 210.870 x 95.850 um, 53% utilization at 2.2:1
[[goal]]
figure = "die_area_um2"
min = 20200.0
max = 20212.0

# Long edges north and south at 2.2:1
[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 2.19
max = 2.21

# Power in that window at SS, 2 mW for each SRAM included
[[goal]]
figure = "power_mw"
max = 90.0
