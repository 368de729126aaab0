include = ["signoff/dtfe.limits.toml", "signoff/coverage.toml"]
design = "eco/final/design.json"

[files]
synth = "build/dtfe_final/synth.v"
def = "build/dtfe_final/final.def"
gds = "build/dtfe_final/final.gds"

# FROZEN AGAINST THE BASE
# Both revisions ship in one outline with the same pins, since chip integration takes either one while
# the subarray encoding awaits approval. Macro placement is compared by the project's own check.
[frozen]
start = "build/dtfe/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the final revision is laid out in the base's outline with its pins exactly where the base has them"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS, WITH THE PROJECT'S WRITE-REPLACE MODELS
[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/sram/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = [
  "apb_wdata[8]", "apb_wdata[9]", "apb_wdata[10]", "apb_wdata[11]", "apb_wdata[12]", "apb_wdata[13]",
  "apb_wdata[14]", "apb_wdata[15]", "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]",
  "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]",
  "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]",
  "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"
]
reason = "the only writable register, INVALIDATE, takes a handle in bits 7 to 0 and ignores the rest"

# CLOCK-DOMAIN CROSSINGS
# Resets are asserted asynchronously and released through the synchronizers of their own clocks. The shift
# mode is not searched, since it only shifts the chains.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.sync1_n", "u_core_reset.sync2_n"]
modes = ["func"]
reason = "core reset, released on clk after two stages"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.sync1_n", "u_apb_reset.sync2_n"]
modes = ["func"]
reason = "APB reset, released on pclk after two stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.core_request", "u_iov.u_registers.apb_acknowledge", "u_core_reset.hold2"]
reason = "four-phase request and acknowledge between pclk and clk, and the core reset state into pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.core_write", "u_apb.core_address", "u_apb.core_write_data"]
reason = "held by the APB side from the request until the acknowledge, and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_iov.u_registers.apb_read_data", "u_iov.u_registers.apb_error"]
reason = "held by the core side while the acknowledge stands, and taken on the synchronized acknowledge"

