Layout of the frozen RTL
========================

layout-4 is the flow of commit d336a53 on the RTL of 0bf6e89, at 8 threads, from a clean
checkout, as CI runs it. It is the first layout of the RTL after the area work, and the first
whose die meets the 7 mm2 limit.

::

   Note: [FLOW-040] 139215 cells, 11635 of them registers, area 3583203.0
   PASS  outline_area   die 3113.3 x 2241.5 um, 6.979 mm2 (at most 7.0)
   PASS  outline_shape  width over height 1.389 (1.40 within 0.05)
   PASS  utilization    58.4% (cells 2086716 um2, macros 1815634 um2, core less keep-out 6681911 um2; allowed 55 to 64%)
   PASS  scan_chains    16 of 16 chains traced, 727 to 728 flops
   PASS  router_drc     0 violations in build/ihp/eco/drc.rpt
   PASS  setup          worst 0.554 ns, total 0.000 ns at both corners
   PASS  hold           worst 0.081 ns, total 0.000 ns at both corners
   PASS  sram_offset    1.214 to 1.269 ns ahead of the registers' mean (1.0 to 1.3)
   PASS  sram_offset    0.528 to 0.554 ns ahead of the registers' mean (0.5 to 100.0)
   PASS  clk_skew       0.246 ns over 11249 registers, 2.438 to 2.684 ns (at most 0.30)

Two faults of the first run of this RTL (ci-1, flow of 6fd96ff) were mended before it:

- Detailed routing left one Metal spacing violation on TopMetal1 (net15945), which the route
  check fails. The closing repairs now take the nets that the router reports, destroy their
  wires and route them again, at most twice. In layout-4 the router left none, so that step did
  not run; its parser was tried on a report of two nets.
- The crossing check failed the ring reset synchronizer's first stage, which fed the lockup
  latch of chain 15 because the ring flops were ordered by place and it came last. The ring flops
  now end on a flop that is not a synchronizer's first stage, and the crossings, now listed in
  the sign-off configuration, pass.

Utilization is 58.4%, against the plan's 62%. The floorplan sizes the core from the synthesized
cell area plus 20% for the tree, repair and scan, and those added 18% here. A core sized to 62%
would be about 0.39 mm2 smaller; it has not been tried, since the lanes' band already fills the
middle of the core and global routing of layout-3 overflowed by 81 tracks before repair.

ci-2, the whole CI driver from a clean checkout of commit 12c8e86 at 8 threads, reproduced
layout-4 figure for figure and closed with ``ci: 17 passed, 0 failed`` in about 35 minutes. Its
equivalence check proved the final netlist equal to the RTL in 71 s:

::

   Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0; ...
   control_rule: off (glitches on clocks and resets are not looked for); boxes, compared at their
   pins alone: 10
