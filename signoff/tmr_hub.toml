include = "signoff/tmr_hub.limits.toml"
design = "design.json"
# The constraint audit traces every port twice on one thread per mode. On final-5 it was stopped by its
# time-out of 120 minutes (patience 2) with about 60% of its second pass done; with every time-out three
# times as long again it ended in about 160 minutes (runs/signoff_final5.rst).
patience = 6

[files]
synth = "build/flow/synth/tmr_hub.synth.v"
def = "build/flow/final/tmr_hub.def"
gds = "build/flow/final/tmr_hub.gds"

# Feed points at the SoC's bumps, one for each rail every 50 um, on the M9 straps of that rail
[power]
sources.VDD = [
    ["M9", 10.2, 25.0], ["M9", 10.2, 75.0], ["M9", 10.2, 125.0], ["M9", 10.2, 175.0], ["M9", 10.2, 225.0], ["M9", 10.2, 275.0],
    ["M9", 60.6, 25.0], ["M9", 60.6, 75.0], ["M9", 60.6, 125.0], ["M9", 60.6, 175.0], ["M9", 60.6, 225.0], ["M9", 60.6, 275.0],
    ["M9", 111.0, 25.0], ["M9", 111.0, 75.0], ["M9", 111.0, 125.0], ["M9", 111.0, 175.0], ["M9", 111.0, 225.0], ["M9", 111.0, 275.0],
    ["M9", 161.4, 25.0], ["M9", 161.4, 75.0], ["M9", 161.4, 125.0], ["M9", 161.4, 175.0], ["M9", 161.4, 225.0], ["M9", 161.4, 275.0],
    ["M9", 211.8, 25.0], ["M9", 211.8, 75.0], ["M9", 211.8, 125.0], ["M9", 211.8, 175.0], ["M9", 211.8, 225.0], ["M9", 211.8, 275.0],
    ["M9", 262.2, 25.0], ["M9", 262.2, 75.0], ["M9", 262.2, 125.0], ["M9", 262.2, 175.0], ["M9", 262.2, 225.0], ["M9", 262.2, 275.0],
]
sources.VSS = [
    ["M9", 29.8, 50.0], ["M9", 29.8, 100.0], ["M9", 29.8, 150.0], ["M9", 29.8, 200.0], ["M9", 29.8, 250.0], ["M9", 80.2, 50.0],
    ["M9", 80.2, 100.0], ["M9", 80.2, 150.0], ["M9", 80.2, 200.0], ["M9", 80.2, 250.0], ["M9", 130.6, 50.0], ["M9", 130.6, 100.0],
    ["M9", 130.6, 150.0], ["M9", 130.6, 200.0], ["M9", 130.6, 250.0], ["M9", 181.0, 50.0], ["M9", 181.0, 100.0], ["M9", 181.0, 150.0],
    ["M9", 181.0, 200.0], ["M9", 181.0, 250.0], ["M9", 231.4, 50.0], ["M9", 231.4, 100.0], ["M9", 231.4, 150.0], ["M9", 231.4, 200.0],
    ["M9", 231.4, 250.0], ["M9", 281.8, 50.0], ["M9", 281.8, 100.0], ["M9", 281.8, 150.0], ["M9", 281.8, 200.0], ["M9", 281.8, 250.0],
]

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
reason = "scan flops replace the plain ones after the floorplan, and 16 chains are stitched by location after the first global placement: 15 on clk and one on pclk, each synchronizer's second stage right after its first"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each taken through a two-flop synchronizer into every domain that it resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_reset_sync.stage2"]
reason = "the synchronized clk-domain reset, taken into the pclk domain by a two-flop synchronizer of its own, so that the APB slave answers with an error while the clk domain is in reset"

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

[[allow]]
what = "unread_input"
names = ["apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "write data bits above bit 21, which no writable register holds (OFFSET ends at bit 21, CTRL at bit 1, TIMEOUT at bit 15)"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave starts an access at apb_psel and raises apb_pready no earlier than the access phase, which the APB protocol puts in the cycle after the setup phase, so apb_penable carries nothing that the slave needs"

# Runs beyond the bench's twelve, which the mutant and coverage checks count; the bench with its twelve
# runs is what gate-level simulation, power and a release count
[[extra_bench]]
top = "tmr_hub_tb"
files = ["tb/hub_tb_pkg.sv", "model/hub_ref_model.sv", "tb/hub_core_model.sv", "tb/hub_fault_injector.sv", "tb/hub_fabric_model.sv", "tb/hub_apb_master.sv", "tb/tmr_hub_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=timeouts", "+test=apb_resets", "+test=resync_uneven", "+test=reorder",
            "+test=resync_recopy", "+test=shared_ids", "+test=aw_backlog", "+test=short_window",
            "+test=snoop_data", "+test=quiesce_reset", "+test=resync_tail", "+test=offset_raise",
            "+test=resync_replay", "+test=late_snoops", "+test=late_responses", "+test=window_change",
            "+test=response_at_timeout", "+test=address_pairs", "+test=resync_back_to_back",
            "+test=quiesce_bursts", "+test=quiesce_snoops",
            "+test=quiesce_held_read", "+test=snoop_pool_timeouts", "+test=dual_latency"]

# The requirement's vote latency in every run of the bench, dual mode included, where the locked goal
# on bench_vote_latency_cycles judges the workload's run alone (triple mode)
[[goal]]
figure = "bench_max_vote_latency_cycles"
max = 5
