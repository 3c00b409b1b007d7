# ---------------------------------------------------------------------------
# genk_ae_112g_power.limits.toml : sign-off limits of the grade's low-power layout
# ---------------------------------------------------------------------------

include = "signoff/genk_ae_112g.limits.toml"

# ---------------------------------------------------------------------------
# Power at TT on the workload at 857 ps
# ---------------------------------------------------------------------------

# Whole block, the macro estimates included
[[goal]]
figure = "power_mw"
max    = 48.0

# Standard cells alone: 95% of release 1.4's 19.03 mW
[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 18.07
