include = ["signoff/kse_eco1.limits.toml", "signoff/kse.power.toml"]
# The patched copy that make eco1-source writes
design = "build/eco1/design.json"
# The flat block takes the decks and the extraction past the tools' usual time-outs.
patience = 3

[files]
synth = "build/eco1/build/ihp/synth/kse.v"
def = "build/eco1/build/ihp/eco/kse.def"
gds = "build/eco1/build/ihp/gds/kse.gds"

# Release 1.1's final layout, which make rebuilds from the same checkout
[frozen]
start = "build/ihp/eco/kse.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # added: the six new registers, each a sink of the core clock, and their own leaf buffer
  "u_regs.event_bits*", "u_regs.event_mask*", "u_regs.frame_set_seen*", "u_regs.no_set_seen*", "eco1_clock_leaf",
  # removed: the gates of the old read-data, access-status and irq cones that the patch replaces
  "_047707_", "_047725_", "_047729_", "_047733_", "_047738_", "_047739_",
  "_055063_", "_055065_", "_055564_", "_055566_", "_055893_", "_064464_",
  "_064506_", "_064507_", "_064861_", "_064888_", "_064889_", "_064890_",
  "_072440_", "_072441_",
]
reason = "ECO 1 adds six registers and a leaf buffer of the core clock for them, and replaces the cones of u_regs.acc_rdata[1:0], u_regs.acc_status[1] and u_regs.irq; scripts/eco_apply.tcl lists every added and removed cell in build/ihp/eco1/cells.txt"

[[mode]]
name = "func"
sdc = ["constraints/kse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kse_shift.sdc"]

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

# Goals of ECO 1: the margins, power and die of release 1.1, a change of at most 200 cells, and no
# cell of 1.1 moved
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.25

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 0.25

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
figure = "power_mw"
max = 96.05

[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "bench_line_cycles"
min = 12288
max = 12288
