# ----------------------------------------------------------------------
# dwu_q256_1g2.limits.toml
# Sign-off limits of the 1.2 GHz speed grade
# ----------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Twice the planned size of about 50,000 instances
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# The macro estimates of the specification are given at 1 GHz and scale
# with the clock: 2.4 and 3.6 mW at 1.2 GHz.
[power]
macro_mw.fakeram7_128x64    = 2.4
macro_mw.fakeregfile_128x64 = 3.6

# ---------------------------------------------------------------------- timing

# The longest asynchronous bound of the 1.0 GHz levels
[timing]
max_delay_ns = 1.0

# Core clock, functional mode: 1.2 GHz at SS.
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.008, 0.030]

# Register ring clock, functional mode: 100 MHz, asynchronous to clk.
[[timing.clock]]
name           = ["rg_clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Scan shift: every clock at 100 MHz.
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# The neighbour budgets are those of the 1.0 GHz levels, in time: launch
# and flight outside the block do not shrink with the core period.
# Quad input, west edge.
[[timing.port]]
name      = ["qi_*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Pass/kill output, west edge.
[[timing.port]]
name      = ["pk_*"]
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

# Combiner result, north edge, from the far side of the core.
[[timing.port]]
name      = ["cr_*"]
modes     = ["func"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.550]

# Tile port, east edge.
[[timing.port]]
name      = ["tp_*"]
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

# Register ring, south edge, on rg_clk.
[[timing.port]]
name      = ["rg_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan shift: every port at 4 ns of the 10 ns shift clock.
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads of every port, clocks included, in every mode.
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ---------------------------------------------------------------------- goals

# One quad per clock on the workload run: FIGURE quads_per_kiloclock.
[[goal]]
figure = "bench_quads_per_kiloclock"
min    = 1000

# One quad per clock on a stream of alternating parity that mixes
# alpha-tested quads and quads that write at once, whatever the pattern of
# the two kinds (drawn per quad, in blocks of 32, and in layers of 256 quads
# that each cover the tile once), at a short round trip and at the largest
# that the queue and the hazard rule allow: FIGURE mixed_quads_per_kiloclock,
# the lowest of them.
[[goal]]
figure = "bench_mixed_quads_per_kiloclock"
min    = 1000

# One quad per clock on a stream of alternating parity with no alpha-tested
# quad: FIGURE opaque_quads_per_kiloclock.
[[goal]]
figure = "bench_opaque_quads_per_kiloclock"
min    = 1000

# Quad input transfer to pass/kill transfer, uncontended: FIGURE pass_kill_latency_clocks.
[[goal]]
figure = "bench_pass_kill_latency_clocks"
max    = 7

# One quad per clock at the longest round trip under the queue depth, 255
# clocks: FIGURE round_trip_quads_per_kiloclock.
[[goal]]
figure = "bench_round_trip_quads_per_kiloclock"
min    = 1000

# One quad per clock with kills that split store words: FIGURE split_quads_per_kiloclock.
[[goal]]
figure = "bench_split_quads_per_kiloclock"
min    = 1000

# One quad per clock on fully covered overdraw of one tile, at the largest
# round trip that the hazard rule allows: FIGURE overdraw_quads_per_kiloclock.
[[goal]]
figure = "bench_overdraw_quads_per_kiloclock"
min    = 1000

# Outline of the derivative: 1.5:1 at a starting utilization of 54%, a
# core of 181.062 x 120.690 um inside its margin.
[[goal]]
figure = "die_area_um2"
max    = 23175
