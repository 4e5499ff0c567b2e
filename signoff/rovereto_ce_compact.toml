include = "signoff/rovereto_ce_compact.limits.toml"
design = "build/compact/design.json"
patience = 4

# The derivative's flow folder, inside its patched copy; -D flow=FOLDER judges a copy of it.
[vars]
flow = "build/compact/src/build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# PORT BUDGETS BEYOND THE SPECIFICATION'S
# The tester's budgets for the scan ports in shift mode.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# The scan flops check their scan pin in functional mode too, so the scan ports keep a budget there.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# In shift mode the functional ports keep their functional budgets.
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "sb_in_*"
modes = ["shift"]
input_ns = [0.0, 4.1]

[[timing.port]]
name = "sb_out_*"
modes = ["shift"]
output_ns = [0.0, 4.1]

[[timing.port]]
name = "dec_*"
modes = ["shift"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

[[timing.port]]
name = "rsp_*"
modes = ["shift"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 13.3]
output_ns = [0.0, 13.3]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# CROSSINGS
# Synthesized from the patched RTL, so the starved event's bits are part of the status words.
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_config.req_toggle", "u_cdc_config.ack_toggle", "u_cdc_status.req_toggle", "u_cdc_status.ack_toggle"]
reason = "request and acknowledge toggles of the two held-data handshakes, each into a two-stage ce_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_config.hold_image"]
to = ["core_image"]
reason = "register image held on the register side, loaded through the core-side clock gate that the synchronized request enables"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_status.hold_status", "u_cdc_status.hold_events"]
to = ["status_image", "status_events"]
reason = "status words held on the core side, the starved event's bit among them, loaded through the register-side clock gate that the synchronized request enables"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
reason = "asynchronous resets, asserted at once and released through the two-stage reset synchronizers of each domain; their AND also asserts both sides of both handshakes at once, a reset-domain crossing that can tear a register read in the clock domain whose reset stays high (interface note, Resets, known limit), which ECO 4 removes"

# GOALS OF THE DERIVATIVE
# The schedule is the released revision's, so the frame figure must stay at the release's.
[[goal]]
figure = "bench_frame_cycles"
max = 54286
