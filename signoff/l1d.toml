# ============================================================================
# l1d.toml  Sign-off configuration of the l1d block
# ============================================================================

include = ["signoff/l1d.limits.toml", "signoff/l1d.power.toml"]
design  = "design.json"

# The flat block has about 90,000 instances after routing, so every tool gets
# four times its default time-out.
patience = 4

[files]
synth = "build/l1d/synth/1_synth.v"
odb   = "build/l1d/final/l1d.odb"
gds   = "build/l1d/final/l1d.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/l1d_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/l1d_shift.sdc"]

# ----------------------------------------------------------------------------
# Port drivers, loads and scan budgets
# ----------------------------------------------------------------------------
[[timing.port]]
name      = "lsu_*"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "tex_*"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name      = "l2_*"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 44
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name       = "apb_*"
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 44
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name      = "scan_in*"
driver    = "BUFx4_ASAP7_75t_R"
input_pct = [0, 50]

[[timing.port]]
name       = "scan_out*"
load_ff    = 44
output_pct = [0, 50]

[[timing.port]]
name   = "*"
driver = "BUFx4_ASAP7_75t_R"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the 16 chains stitched by placement, so the RTL ties scan_out low and leaves scan_in open"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
reason = "both resets are asserted asynchronously and released through a two-flop reset synchronizer in their own domain"

[[crossing]]
scheme = "synchroniser"
from   = [
  "*u_apb_regs*level_req",
  "*u_apb_regs*read_req",
  "*u_apb_regs*level_ack",
  "*u_apb_regs*read_ack",
  "*u_reset_sync_core*rst_n_sync",
]
reason = "request and acknowledge of the two APB handshakes, and the synchronized core reset seen in pclk, each through l1d_sync"

[[crossing]]
scheme = "qualified"
from   = [
  "*u_apb_regs*level_sent",
  "*u_apb_regs*read_select",
  "*u_apb_regs*read_data_clk",
]
reason = "handshake data: level_sent and read_select load in pclk only while request and acknowledge are both low, and hold until the acknowledge returns; read_data_clk loads in clk only while the synchronized request is high and the acknowledge low, and holds from the acknowledge until the request falls, since a core reset clears read_ack only after read_req_clk has fallen"

# ----------------------------------------------------------------------------
# Allowed structures
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to the other"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "lsu_req_addr[0]", "lsu_req_addr[1]",
          "lsu_req_addr[2]", "lsu_req_addr[3]", "lsu_req_addr[4]", "lsu_req_addr[5]"]
reason = "the registers are word-aligned, so APB address bits 1 and 0 are not decoded, and a request addresses a 64-byte half-line, so address bits 5 to 0 are not used"
