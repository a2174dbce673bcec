# ----------------------------------------------------------------------------
# topi_ovl.limits.toml
# Sign-off limits of the Topi-OVL block
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 66000

# ----------------------------------------------------------------------------
# Power and IR drop
# ----------------------------------------------------------------------------

# 24 mV at 1.25 times the virus power is 1.6% of 1.2 V at the virus power
[limits]
ir_drop_pct = 1.6

[power]
workload = "test=virus"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_video"
modes          = ["func", "bist"]
period_ns      = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "clk_video"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "clk_ring"
period_ns      = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "tck"
period_ns      = 100.0
uncertainty_ns = [0.05, 0.26]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Fetch streams
[[timing.port]]
name      = ["s_prev_*", "s_next_*"]
modes     = ["func", "bist"]
input_ns  = [0.0, 4.7]
output_ns = [0.0, 3.9]

# Background stream
[[timing.port]]
name      = "s_bg_*"
modes     = ["func", "bist"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.9]

# Output stream, ready held to the largest input budget
[[timing.port]]
name      = "m_out_*"
modes     = ["func", "bist"]
input_ns  = [0.0, 4.7]
output_ns = [0.0, 3.9]

# Register ring
[[timing.port]]
name      = "ring_*"
modes     = ["func", "bist"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# ----------------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------------

# Sustained workload projected to 1920x1080 by pixel count
[[goal]]
figure = "frame_cycles_1080p"
value  = "bench_frame_cycles * (1920 * 1080) / (bench_frame_width * bench_frame_lines)"
max    = 1100000

# ----------------------------------------------------------------------------
# Latency
# ----------------------------------------------------------------------------

# Background in to composited out, from the s_bg handshake to the m_out
# handshake of the same beat, worst over every beat of every bench run
# while m_out_tready stays high (printed as FIGURE latency_cycles)
[[goal]]
figure = "bench_max_latency_cycles"
max    = 16

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Frozen with the RTL: 2,676.48 x 1,682.10 um from 54% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 4502200

# Rectangle of 1.6:1 on the row and site grid
[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.58
max    = 1.62
