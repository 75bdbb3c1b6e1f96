# ----------------------------------------------------------------------
# dwu.toml
# Sign-off configuration of the DWU block
# ----------------------------------------------------------------------

include = "signoff/dwu.limits.toml"
design  = "design.json"

# The layout stage whose database is judged; -D stage=place for a look at placement
[vars]
stage = "finish"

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
def   = "build/dwu/$stage/dwu.def"
gds   = "build/dwu/$stage/dwu.gds"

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

# ---------------------------------------------------------------------- crossings

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_n"]
reason = "test_mode bypasses the reset synchronizers in shift mode, and the tester holds rst_n steady while it shifts"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "the core reset is asserted asynchronously and released through its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.command_ack_toggle", "u_config.config_needed", "u_config.update_seen", "u_config.core_in_reset", "u_ring.command_req_toggle", "u_ring.update_req_toggle"]
reason = "toggles of the register and command handshakes, and the levels of resend request and core reset"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.update_data", "u_ring.update_index", "u_ring.update_valid"]
reason = "ring register updates are held until the core's acknowledge toggle returns, and the core loads them on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.command_code", "u_ring.command_data"]
reason = "snapshot and error-clear commands are held until acknowledged, and the core acts on the synchronized command toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_counters.snapshot_counters", "u_counters.snapshot_errors"]
reason = "the snapshot is written once per command and held; the ring reads it only after the synchronized acknowledge toggle"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["u_ring.rg_out_data"]
to     = ["scan_out"]
reason = "in shift mode both clocks come from the tester at 100 MHz, and chain 11 passes from clk to rg_clk registers through a lockup latch and ends on a ring register, whose shift data the tester samples at the port"

# ---------------------------------------------------------------------- structure

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from clk to rg_clk registers"
