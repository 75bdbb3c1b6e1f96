# ----------------------------------------------------------------------
# dwu.toml
# Sign-off configuration of the DWU block
# ----------------------------------------------------------------------

include = "signoff/dwu.limits.toml"
design  = "design.json"

# ---------------------------------------------------------------------- macros

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/macro/fakeram7_128x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.v"]

# ---------------------------------------------------------------------- files

[files]
synth = "build/dwu/synth/dwu.v"
def   = "build/dwu/finish/dwu.def"
gds   = "build/dwu/finish/dwu.gds"

# ---------------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/dwu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dwu_shift.sdc"]

# ---------------------------------------------------------------------- scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and the 12 chains are inserted after the floorplan"
