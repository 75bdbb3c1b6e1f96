# ----------------------------------------------------------------------
# dwu_q256_1g2.toml
# Sign-off configuration of the 1.2 GHz speed grade
# ----------------------------------------------------------------------

include = "signoff/dwu_q256_1g2.limits.toml"
design  = "designs/dwu_q256_1g2.json"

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

# ---------------------------------------------------------------------- corners

# The grade is built on the updated kit, so every corner is extracted
# with the scaled rules that scripts/kit_update.py writes at build time.
[[corner]]
name = "SS"
role = "slow"
rcx  = "build/dwu/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx  = "build/dwu/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx  = "build/dwu/kit_update/rcx_patterns.rules"

# ---------------------------------------------------------------------- files

[files]
synth = "build/dwu_q256_1g2/synth/dwu_q256.v"
def   = "build/dwu_q256_1g2/$stage/dwu_q256.def"
gds   = "build/dwu_q256_1g2/$stage/dwu_q256.gds"

# ---------------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/dwu_q256_1g2_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dwu_shift.sdc"]

# ---------------------------------------------------------------------- offset registers

# The registers that a combiner result reaches within its clock take their
# clock through one or two more leaf buffers, up to 75 ps after the mean
# arrival, so that the 550-ps budget of the cr_ inputs is met at 1.2 GHz.
[[timing.offset]]
name   = ["u_dwu.u_commit.front_valid$*", "u_dwu.u_commit.granted_stepped$*", "u_dwu.u_commit.head_due*",
          "u_dwu.u_commit.head_fresh$*", "u_dwu.u_commit.head_moved$*", "u_dwu.u_commit.loaded$*",
          "u_dwu.u_commit.main_entry[0]$*", "u_dwu.u_commit.main_entry[1]$*", "u_dwu.u_commit.main_valid$*",
          "u_dwu.u_commit.pushed$*", "u_dwu.u_commit.released_stepped$*", "u_dwu.u_commit.scan_busy$*",
          "u_dwu.u_hazard.allocated$*", "u_dwu.u_hazard.full$*", "u_dwu.u_hazard.head_stepped$*",
          "u_dwu.u_hazard.released$*",
          "u_dwu.u_pass_kill.answer[0][0]$*", "u_dwu.u_pass_kill.answer[1][0]$*",
          "u_dwu.u_pass_kill.answer[2][0]$*", "u_dwu.u_pass_kill.answer[3][0]$*",
          "u_dwu.u_pass_kill.granted_last$*", "u_dwu.u_pass_kill.head_ready$*"]
reason = "registers of the combiner result inputs, clocked late for their input budget"

# ---------------------------------------------------------------------- scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and the 12 chains are inserted after the floorplan"

# ---------------------------------------------------------------------- crossings

# The block stands whole inside the top as u_dwu, so its registers carry
# that prefix.
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_n"]
reason = "test_mode bypasses the reset synchronizers in shift mode, and the tester holds rst_n steady while it shifts"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_dwu.u_core_reset.stage1", "u_dwu.u_core_reset.stage2"]
reason = "the core reset is asserted asynchronously and released through its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_dwu.u_config.command_ack_toggle", "u_dwu.u_config.config_needed", "u_dwu.u_config.update_seen",
          "u_dwu.u_config.core_in_reset", "u_dwu.u_ring.command_req_toggle", "u_dwu.u_ring.update_req_toggle"]
reason = "toggles of the register and command handshakes, and the levels of resend request and core reset"

[[crossing]]
scheme = "qualified"
from   = ["u_dwu.u_ring.update_data", "u_dwu.u_ring.update_index", "u_dwu.u_ring.update_valid"]
reason = "ring register updates are held until the core's acknowledge toggle returns, and the core loads them on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_dwu.u_ring.command_code", "u_dwu.u_ring.command_data"]
reason = "snapshot and error-clear commands are held until acknowledged, and the core acts on the synchronized command toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_dwu.u_counters.snapshot_counters", "u_dwu.u_counters.snapshot_errors"]
reason = "the snapshot is written once per command and held; the ring reads it only after the synchronized acknowledge toggle"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["u_dwu.u_ring.update_data"]
to     = ["scan_out"]
reason = "in shift mode both clocks come from the tester at 100 MHz, and chain 11 passes from clk to rg_clk registers through a lockup latch and ends on a ring register, whose shift data the tester samples at the port"

# ---------------------------------------------------------------------- structure

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from clk to rg_clk registers"
