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
