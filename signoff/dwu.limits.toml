# ----------------------------------------------------------------------
# dwu.limits.toml
# Sign-off limits of the DWU block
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

[power]
macro_mw.fakeram7_128x64    = 2.0
macro_mw.fakeregfile_128x64 = 3.0

# ---------------------------------------------------------------------- timing

[timing]
max_delay_ns = 1.0

# Core clock, functional mode: 1.0 GHz at SS.
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.0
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

# Outline frozen with the RTL: 1.5:1 at a starting utilization of 54%,
# a core of 154.71 x 103.14 um inside its margin.
[[goal]]
figure = "die_area_um2"
max    = 17090
