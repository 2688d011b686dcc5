include = "signoff/tmr_hub.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/tmr_hub.synth.v"
def = "build/flow/final/tmr_hub.def"
gds = "build/flow/final/tmr_hub.gds"

[[mode]]
name = "func"
sdc = ["constraints/tmr_hub.common.sdc", "constraints/tmr_hub.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tmr_hub.common.sdc", "constraints/tmr_hub.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each taken through a two-flop synchronizer into every domain that it resets"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode holds the synchronized resets inactive during shift, so the reset pins reach no logic there"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_level", "u_apb.acknowledge_level"]
reason = "four-phase APB handshake levels, each synchronized by two flops on the far side"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_write", "u_apb.held_addr", "u_apb.held_wdata"]
reason = "APB request fields held in the pclk domain while request_level is high, read in the clk domain only after its synchronized copy rises"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_rdata", "u_apb.held_error"]
reason = "APB response held in the clk domain while acknowledge_level is high, read in the pclk domain only after its synchronized copy rises"
