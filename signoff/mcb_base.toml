# ------------------------------------------------------------------
# mcb_base.toml : base revision sign-off configuration
# ------------------------------------------------------------------

include = "signoff/mcb_base.limits.toml"
design  = "designs/mcb_base.json"

[files]
synth = "build/mcb_base/synth/mcb.v"
def   = "build/mcb_base/final/mcb.def"
gds   = "build/mcb_base/final/mcb.gds"

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
