First placements of the full RTL
================================

The floorplan sizes the core from the synthesized area, so the first placement of the real RTL
(place-1, RTL at 215f6c3) came out at 3309.6 x 2381.4 um (7.881 mm2) with all ten macros, pins and
the keep-out where the plan puts them. Placement stitched 16,224 scan flops into 16 chains of 1,014
flops, 386 of them ring-domain flops at the head of chain 15. Its timing was far off:

::

   place:   -8.238  37 g_lane[6].u_lane.acc_im[0][17]$_DFFE_PP_/Q -> u_cal.half_im[1][35]$_DFF_P_/D
   place:   -5.450  33 u_solver.u_rsqrt.t_4[1]$_DFF_P_/Q -> u_solver.u_rsqrt.fall_low_5[19]$_DFF_P_/D
   place:   -4.569  41 u_bcast.shift_8[2]$_DFFE_PP_/Q -> g_lane[1].u_lane.result0[25]$_DFFE_PP_/D
   place: wns -8.238 ns, tns -4401.325 ns

The numbers are slack (ns), logic levels, start and end. The second placement (place-2, RTL at
bd256f9) was worse, at -16.459 ns, led by ``u_sched.stage_point`` into ``u_cal.half_im``.

Diagnosis
---------

Two causes overlapped. The RTL had single stages of 30 to 50 levels (the cross-lane reduction
into ``u_cal`` with the lane point check in front of it, a stage of ``kse_rsqrt``, and the
exponent shift from ``u_bcast`` into every lane's rounding), which the RTL owners have since
split or shortened. The flow, for its part, stopped after design repair, so that single gates
still drove wires of several hundred microns: on the worst path of place-2 a ``nor2b_1``, an
``o21ai_1`` and a ``nand2b_1`` took 3.4, 3.5 and 2.5 ns. The SRAM read paths also failed
(-0.87 ns at ``lw_mem1``), because the early SRAM branch of the clock tree does not exist before
the tree is built.

Fix
---

Placement now repairs setup after legalizing, and times the SRAM clock pins 1.15 ns early (the
middle of the planned 1.0 to 1.3 ns), which also takes that time from paths into the SRAM pins.
Repair alone took place-2 from -16.459 ns to -1.682 ns (place-2r, a trial on the same database).
With the RTL at 9f37e91 (three-multiply lane product, controls registered in each lane), place-3
reaches the goal of this stage:

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
   * - place-2
     - -16.459
     - -6941.7
     - over 2,900
   * - place-2r
     - -1.682
     - -417.1
     - 1,076
   * - place-3
     - -0.028
     - -0.028
     - 1

Worst paths of place-3 (slack, levels, start, end):

::

   place:   -0.028  67 u_sched.stage_point[8][4]$_DFFE_PP_/Q -> u_cal.half_re[1][35]$_DFF_P_/D
   place:    0.151  39 u_bcast.controls_5[0]$_DFFE_PP0P_/Q -> g_lane[3].u_lane.operand_sum[16]$_DFF_P_/D
   place:    0.316  41 g_lane[9].u_lane.x[2]$_DFFE_PP_/Q -> g_lane[9].u_lane.high2[23]$_DFF_P_/D
   place:    0.378  41 g_lane[6].u_lane.low1[13]$_DFF_P_/Q -> g_lane[6].u_lane.acc_im[1][47]$_DFFE_PP_/D
   place:    0.429  47 u_solver.u_re_3[1]$_DFF_P_/Q -> u_solver.u_mul_0.high_1[35]$_DFF_P_/D

The path from ``u_sched.stage_point`` through the lane point check into ``u_cal.half_re`` still
has 67 levels, buffers included, and is the one to split next. The weight controls from
``u_bcast`` into every lane's ``operand_sum`` are next, at 0.15 ns. place-3 has 176,684 cells
after repair (13,781 buffers), a placed utilization of 57.2% against the core less the keep-out,
and 16 chains of 1,058 or 1,059 flops. The floorplan check passes every rule but the die area
(7.900 mm2 against 7 mm2).

A later placement (place-4, RTL at 46d0db9) read -0.439 ns and -2.711 ns, led by the weight
controls from ``u_bcast`` into ``g_lane[4].u_lane.operand_sum`` (39 levels); the same path sat at
+0.151 ns in place-3, so a placement can move this figure by 0.4 ns or more. An early sign-off run
on the DEF of place-4 (``signoff run signoff/kse.toml --early``) passed the lock, sdc, constrained
and exceptions checks in both modes, with rst_n and ring_rst_n timed by their maximum delay alone.

Not checked
-----------

These slacks rest on placement parasitics and ideal clocks, with the SRAM advance assumed, not
built. Hold is reported at the slow corner only (+0.386 ns), without the fast corner and without
a tree. The SRAM views are the kit's own, which have the three corners.
