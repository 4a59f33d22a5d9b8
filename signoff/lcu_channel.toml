# ============================================================================
# lcu_channel.toml
# Sign-off configuration of the channel partition
# ============================================================================

include = "signoff/lcu_channel.limits.toml"
design  = "designs/lcu_channel.json"
patience = 2

# ----------------------------------------------------------------------------
# Build outputs
# ----------------------------------------------------------------------------
[files]
synth = "build/lcu_channel/synth.v"
odb   = "build/lcu_channel/final.odb"
gds   = "build/lcu_channel/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/sdc/lcu_channel.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/lcu_channel.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, drivers and loads
# ----------------------------------------------------------------------------
# The partition's share of the top's budgets: the scheduler links get the
# specification's 355 ps plus 245 ps for the top's wires to a row 1
# partition (specification 8.6), and the links to the top's spine 400 ps,
# being registered on both sides. The scheduler inputs arrive at least 60 ps
# after the clock, which the top's wires give a row 1 partition and its hold
# repair gives row 0 (flow/sdc/lcu_channel.func.sdc).
[[timing.port]]
name     = "*"
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 4

[[timing.port]]
name      = "sch_*"
input_ns  = [0.06, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name      = "wreq_*"
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "rreq_*"
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "rsp_*"
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "cpl_*"
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "cfg_*"
input_ns  = [0.0, 0.4]

[[timing.port]]
name      = "stat_*"
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# The kit ships no model of the pool SRAM, so both use the project's own.
[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow stitches the scan chains after placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the core reset is asserted asynchronously and released through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["shift"]
reason = "the reset synchronizer stays off the chains, so shift keeps the functional reset path"
