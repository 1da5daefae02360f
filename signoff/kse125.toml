# The 125 MHz grade: release 1.2's function, laid out anew at 8.0 ns in 1.2's slot. Its supply pins
# equal 1.2's (make slot-check), so the feed points of the IR-drop analysis are the block's.
include = ["signoff/kse125.limits.toml", "signoff/kse.power.toml"]
# The patched copy's design description with the grade's clock and constraints (make kse125-design)
design = "build/kse125/design.json"
# The flat block takes the decks and the extraction past the tools' usual time-outs.
patience = 3

[files]
synth = "build/kse125/build/ihp/synth/kse.v"
def = "build/kse125/build/ihp/eco/kse.def"
gds = "build/kse125/build/ihp/gds/kse.gds"

[[mode]]
name = "func"
sdc = ["constraints/kse125_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kse125_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch of scan chain 15, between the ring-domain flops at its head and the core flops after them"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement; functional mode holds scan_en and test_mode low"

# As in a release of this size, the decks run without the extra rules, which take over an hour
# on one core.
[decks]
extra_rules = false

# Clock-domain crossings between clk and ring_clk, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req", "u_ring_bridge.ack", "u_ring_bridge.core_ready"]
reason = "the ring's four-phase request and acknowledge, and the core's ready flag, each through kse_sync2"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.cmd", "u_ring_node.wdata"]
reason = "held in the ring domain while the request is high; the core takes them on its synchronized copy of the request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.rdata", "u_ring_bridge.rstatus"]
reason = "held in the core domain while the acknowledge is high; the node takes them on its synchronized copy of the acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through kse_reset_sync in each domain"

# Goals of the grade: setup and hold at sign-off in both modes, 1.2's die and utilization, power
# at most 110 mW at the workload (1.2's 93.9 mW scaled to 125 MHz is 104.8), and 1.2's throughput
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.05

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 0.05

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.05

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min = 0.05

[[goal]]
figure = "die_area_um2"
min = 5981000
max = 5982000

[[goal]]
figure = "utilisation_pct"
min = 61.0
max = 63.0

[[goal]]
figure = "power_mw"
max = 110.0

[[goal]]
figure = "bench_line_cycles"
min = 12288
max = 12288
