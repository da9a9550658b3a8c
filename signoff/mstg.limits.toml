# Bingley-MSTG sign-off limits

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram7_64x256 = 3.0

# Functional clocks
[[timing.clock]]
name = "lclk"
modes = ["func"]
period_ns = 0.825
uncertainty_ns = [0.008, 0.02475]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = "auxclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# PHY interface, timed from the lclk pin's edge
[[timing.port]]
name = "phy_*"
modes = ["func"]
input_ns = [0.0, 0.536]
output_ns = [0.0, 0.536]
against = "pin"

# Host port
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# AUX port
[[timing.port]]
name = "aux_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Sustained output rate
[[goal]]
figure = "bench_link_gbps"
min = 77.5

# Outline frozen with the RTL: 1.2:1 at 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 29091
