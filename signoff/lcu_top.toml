# ============================================================================
# lcu_top.toml
# Sign-off configuration of the top level
# ============================================================================

include = ["signoff/lcu_top.limits.toml", "signoff/lcu_top.power.toml"]
design  = "design.json"
patience = 3

# The routed partition's timing views; early checks take those of its
# placement (-D partition_views=build/lcu_channel/early).
[vars]
partition_views = "build/lcu_channel"

# ----------------------------------------------------------------------------
# Build outputs
# ----------------------------------------------------------------------------
[files]
synth = "build/lcu_top/synth.v"
odb   = "build/lcu_top/final.odb"
gds   = "build/lcu_top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/sdc/lcu_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/lcu_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, drivers and loads
# ----------------------------------------------------------------------------
# These add the shift mode and the scan ports to the specification's budgets.
[[timing.port]]
name     = "*"
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 5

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

[[timing.port]]
name      = "fab*"
modes     = ["shift"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name      = "sch*"
modes     = ["shift"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]

# ----------------------------------------------------------------------------
# Channel partition and its SRAMs
# ----------------------------------------------------------------------------
[[macro]]
name = "lcu_channel"
lef  = "build/lcu_channel/lcu_channel.lef"
gds  = "build/lcu_channel/final.gds"
lib  = { slow = "$partition_views/lcu_channel_SS.lib", typical = "$partition_views/lcu_channel_TT.lib", fast = "$partition_views/lcu_channel_FF.lib" }

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "the AHB registers select on NONSEQ and SEQ alike, so only htrans[1] is read"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow stitches the scan chains after placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_chan0.rst_n", "u_chan1.rst_n", "u_chan2.rst_n", "u_chan3.rst_n", "u_chan4.rst_n", "u_chan5.rst_n"]
reason = "each partition releases the core reset through its own two-stage synchronizer, judged at the partition's level"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the core reset is asserted asynchronously and released through two-stage synchronizers in the top and in each partition"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["shift"]
reason = "the reset synchronizers stay off the chains, so shift keeps the functional reset path"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_cdc.request", "u_cfg_cdc.acknowledge", "u_reset_sync.rst_n_out", "u_cfg_cdc.hresetn_q"]
reason = "request and acknowledge of the configuration handshake, and each domain's view of the other's reset, through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_cdc.hold_enable", "u_cfg_cdc.hold_even", "u_cfg_cdc.hold_odd", "u_cfg_cdc.hold_window",
          "u_cfg_cdc.hold_index", "u_cfg_cdc.hold_commit", "u_cfg_cdc.read_data"]
reason = "held while a request is open and taken only on the synchronized request or acknowledge"
