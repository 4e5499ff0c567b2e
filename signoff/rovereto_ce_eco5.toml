include = "signoff/rovereto_ce.limits.toml"
design = "build/$copy/design.json"
patience = 4

# The ECO stage's build folder; -D flow=FOLDER judges a copy of it.
[vars]
flow = "build/eco5/flow"
copy = "eco5"

# The patched RTL's own synthesis, which the ECO database is proved against.
[files]
synth = "build/eco5/src/build/flow/synth.v"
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
reason = "register image held on the register side, which loads it only on its registered launch or at the first edge after its reset, and loaded through the core-side clock gate that the synchronized request enables"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_status.hold_status", "u_cdc_status.hold_events", "eco2_u_cdc_status_hold_events_2__reg"]
to = ["status_image", "status_events", "eco2_status_events_2__reg"]
reason = "status words held on the core side, which loads them only on its registered launch or at the first edge after its reset, and loaded through the register-side clock gate that the synchronized request enables; the starved event's held and loaded bits are ECO 2's registers of the same words, named as the database calls them"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
reason = "asynchronous resets, each asserted at once in its own domain and on its own side of the two handshakes, and released through a two-stage reset synchronizer there; each reaches the other domain only as the data of a two-stage synchronizer on that domain's clock (the other side of both handshakes and STATUS.CORE_RESET), so that no register read across the crossing changes between its own clock's edges"

# FROZEN ECO 4 DATABASE
[frozen]
start = "build/eco4/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["eco5_u_cdc_status_hold_load_reg", "eco5_u_cdc_status_released_reg", "eco5_u_cdc_config_hold_load_reg", "eco5_u_cdc_config_released_reg", "_79869_", "_85607_", "_86008_", "_86014_", "_86015_", "_86016_", "_86017_"]
reason = "the registered launch and the reset-release flag of each crossing join the clock leaf of their neighbours in the same crossing, as the specification's ECO rule asks, and the removed cells are the status launch gate (_79869_) and the configuration side's launch, dirty-flag and request-toggle logic with the part of the write decode that feeds it (_85607_, _86008_, _86014_ to _86017_), which the registered launch replaces"

# GOALS OF THE REVISION
[[goal]]
figure = "eco_cells"               # the specification's ECO disturbance
value = "cells_added + cells_moved"
max = 250

# The schedule is unchanged, so the workload's frame figure must stay at the base's.
[[goal]]
figure = "bench_frame_cycles"
max = 54286
