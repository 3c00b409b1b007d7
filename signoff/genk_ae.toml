# ---------------------------------------------------------------------------
# genk_ae.toml : sign-off configuration of the flat block
# ---------------------------------------------------------------------------

include = "signoff/genk_ae.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/genk_ae.v"
def   = "build/flow/genk_ae/results/asap7/genk_ae/base/6_final.def"
gds   = "build/flow/genk_ae/results/asap7/genk_ae/base/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/genk_ae_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/genk_ae_shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]
