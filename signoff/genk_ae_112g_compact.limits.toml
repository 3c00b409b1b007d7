# ---------------------------------------------------------------------------
# genk_ae_112g_compact.limits.toml : sign-off limits of the grade's compact slot
# ---------------------------------------------------------------------------

include = "signoff/genk_ae_112g_power.limits.toml"

# ---------------------------------------------------------------------------
# Outline of the compact slot
# ---------------------------------------------------------------------------

# 90% of release 1.0's die of 26,075 um2
[[goal]]
figure = "die_area_um2"
max    = 23467
