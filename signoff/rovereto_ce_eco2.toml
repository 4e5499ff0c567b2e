include = "signoff/rovereto_ce.limits.toml"
design = "build/eco2/design.json"
patience = 4

# The ECO stage's build folder; -D flow=FOLDER judges a copy of it.
[vars]
flow = "build/eco2/flow"

# The patched RTL's own synthesis, which the ECO database is proved against.
[files]
synth = "build/eco2/src/build/flow/synth.v"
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
from = ["u_cdc_status.hold_status", "u_cdc_status.hold_events", "eco2_u_cdc_status_hold_events_2__reg"]
to = ["status_image", "status_events", "eco2_status_events_2__reg"]
reason = "status words held on the core side, loaded through the register-side clock gate that the synchronized request enables; the starved event's held and loaded bits are the ECO's registers of the same words, named as the database calls them"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
reason = "asynchronous resets, asserted at once and released through the two-stage reset synchronizers of each domain; their AND also asserts both sides of both handshakes at once, a reset-domain crossing that can tear a register read in the clock domain whose reset stays high (interface note, Resets, known limit), which ECO 4 removes"

# FROZEN ECO 1 DATABASE
# The change is the bypass in the sequencer and the starved event through the status crossing,
# placed in free sites beside their logic and routed on Metal1 to Metal5. The grid layers above
# carry no signal. The four new registers join existing clock leaves, and the 19 removed cells
# are the old next-state logic of readout_table_en; both are named from the edit file.
[frozen]
start = "build/eco1/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["eco2_u_cdc_status_pending_2__reg", "eco2_u_cdc_status_hold_events_2__reg", "eco2_status_events_2__reg",
    "eco2_u_regs_starved_reg", "_79973_", "_85906_", "_85907_", "_85908_", "_85909_", "_85910_", "_85911_", "_85912_", "_85913_", "_85914_", "_85916_", "_85917_", "_85918_", "_85919_", "_85920_", "_85921_", "_85922_", "_85923_", "_85924_"]
reason = "the starved event's core-side pending bit, held bit and loaded bit in the status crossing and the sticky STATUS.STARVED bit each join the clock leaf of their neighbours in the same word, as the specification's ECO rule asks, and the 19 removed cells are the next-state logic of readout_table_en that the patch replaces"

# GOALS OF THE REVISION
[[goal]]
figure = "eco_cells"               # the specification's ECO disturbance
value = "cells_added + cells_moved"
max = 250

# The schedule is unchanged, so the frame figure must stay at the base's.
[[goal]]
figure = "bench_frame_cycles"
max = 54286
