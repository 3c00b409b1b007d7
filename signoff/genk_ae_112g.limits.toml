# ---------------------------------------------------------------------------
# genk_ae_112g.limits.toml : sign-off limits of the 112G speed grade
# (core clock at 56 GBd over 48, 1.1667 GHz)
# ---------------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Ceiling at twice the planned 50,000 placed cells
cells = 100000

# ---------------------------------------------------------------------------
# Limits
# ---------------------------------------------------------------------------

[limits]
ir_drop_pct = 2.0

# Longest bound on a crossing or an asynchronous input, one core period
[timing]
max_delay_ns = 0.857

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Macro power for IR analysis: the specification's estimates at the same
# energy a cycle, scaled to the faster clock
[power]
macro_mw = { fakeram_256x128 = 3.162, fakeram7_256x32 = 1.054 }

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.857
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["pclk"]
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["clk", "pclk"]
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.027]

# ---------------------------------------------------------------------------
# Port budgets, functional mode: the specification's figures, unchanged,
# since the outside delays are flight times that the faster clock does not shorten
# ---------------------------------------------------------------------------

# Capture port, both directions
[[timing.port]]
name      = ["cap_*"]
modes     = ["func"]
input_ns  = [0.0, 0.361]
output_ns = [0.0, 0.361]

# Tap port, both directions
[[timing.port]]
name      = ["tap_*"]
modes     = ["func"]
input_ns  = [0.0, 0.407]
output_ns = [0.0, 0.407]

# Pass-through, west inputs and east outputs
[[timing.port]]
name      = ["pt_in_*", "pt_out_*"]
modes     = ["func"]
input_ns  = [0.0, 0.452]
output_ns = [0.0, 0.452]

# APB on pclk
[[timing.port]]
name      = ["paddr", "psel", "penable", "pwrite", "pwdata", "pstrb", "pprot", "prdata", "pready", "pslverr"]
modes     = ["func"]
input_ns  = [0.0, 2.25]
output_ns = [0.0, 2.25]

# Any other timed port in functional mode
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.452]
output_ns = [0.0, 0.452]

# ---------------------------------------------------------------------------
# Port budgets, scan shift
# ---------------------------------------------------------------------------

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ---------------------------------------------------------------------------
# Drivers and loads, every port
# ---------------------------------------------------------------------------

[[timing.port]]
name    = ["*"]
modes   = ["func", "shift"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# ---------------------------------------------------------------------------
# Throughput, from the workload run
# ---------------------------------------------------------------------------

[[goal]]
figure = "bench_analysis_cycles"
max    = 1024

[[goal]]
figure = "bench_round_cycles"
max    = 8800

[[goal]]
figure = "bench_latency_cycles"
max    = 1100

# ---------------------------------------------------------------------------
# Outline of release 1.0, kept so that the grade fits the same slot
# ---------------------------------------------------------------------------

# Die of 227.232 x 114.750 um
[[goal]]
figure = "die_area_um2"
max    = 26075
