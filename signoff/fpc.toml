# ------------------------------------------------------------------------------
# fpc.toml : sign-off configuration of the fpc block
# ------------------------------------------------------------------------------
include = "signoff/fpc.limits.toml"
design  = "design.json"

[files]
synth = "build/fpc/synth/fpc.v"
def   = "build/fpc/final/fpc.def"
gds   = "build/fpc/final/fpc.gds"

# ------------------------------------------------------------------------------
# modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/fpc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fpc_shift.sdc"]

# ------------------------------------------------------------------------------
# memories
# ------------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x128"

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# ------------------------------------------------------------------------------
# scan, added by the flow
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and the lockup latch are added after synthesis"
