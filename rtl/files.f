rtl/kse_rsqrt_pkg.sv
rtl/kse_fp_add.sv
rtl/kse_fp_mul.sv
rtl/kse_fp_from_int.sv
rtl/kse_rsqrt.sv
rtl/kse_regs.sv
rtl/kse_ring_node.sv
rtl/kse_ring_bridge.sv
rtl/kse_axis_in.sv
rtl/kse_line_window.sv
rtl/kse_seq.sv
rtl/kse_sched.sv
rtl/kse_align.sv
rtl/kse_bcast.sv
rtl/kse_lane_round.sv
rtl/kse_lane.sv
rtl/kse_cal.sv
rtl/kse_ne_store.sv
rtl/kse_solver_weight.sv
rtl/kse_solver.sv
rtl/kse_out.sv
rtl/kse.sv
