# ------------------------------------------------------------------
# santee_rx.limits.toml
# Sign-off limits of the santee_rx block
# ------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"

# Ceiling at twice the estimated 31,000 instances
cells = 62000

# 2% at 1.25 times the peak-workload power is 1.6% at that power
[limits]
ir_drop_pct = 1.6

# TopMetal2 belongs to the chip
[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

[decks]
density = true

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func", "bist"]
period_ns      = 8.333
uncertainty_ns = [0.05, 0.25]

# Scan shift at 20 MHz
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "tck"
modes          = ["func", "shift", "bist"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.25]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

# AFE abuts the block on the west edge
[[timing.port]]
name     = "afe*"
modes    = ["func", "bist"]
input_ns = [0.0, 3.3]
driver   = "sg13g2_buf_2"
load_ff  = 10

# MAC sits across the die
[[timing.port]]
name      = "s_axis_*"
modes     = ["func", "bist"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver    = "sg13g2_buf_4"
load_ff   = 50

[[timing.port]]
name      = "m_axis_*"
modes     = ["func", "bist"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver    = "sg13g2_buf_4"
load_ff   = 50

# TAP
[[timing.port]]
name     = "tms"
modes    = ["func", "shift", "bist"]
input_ns = [0.0, 20.0]
driver   = "sg13g2_buf_4"
load_ff  = 20

[[timing.port]]
name     = "tdi"
modes    = ["func", "shift", "bist"]
input_ns = [0.0, 20.0]
driver   = "sg13g2_buf_4"
load_ff  = 20

[[timing.port]]
name      = "tdo*"
modes     = ["func", "shift", "bist"]
output_ns = [0.0, 20.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------

# Last sample of a longest frame to its last decoded byte, no contention
[[goal]]
figure = "bench_max_latency_cycles"
max    = 24000

# Three phases sustained at 1.2 MS/s with back-to-back longest frames
[[goal]]
figure = "bench_max_overrun_symbols"
max    = 0

# Outline at 53% utilization and a 2:1 aspect ratio, as derived again for
# the smaller netlist of release 1.1 (die 2,766.96 x 1,383.48 um)
[[goal]]
figure = "die_area_um2"
max    = 3829000
