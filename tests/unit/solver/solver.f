rtl/kse_fp_add.sv
rtl/kse_fp_mul.sv
rtl/kse_solver_weight.sv
rtl/kse_rsqrt_pkg.sv
rtl/kse_rsqrt.sv
rtl/kse_solver.sv
rtl/kit/ihp/kse_clock_gate.sv
tests/unit/solver/sg13g2_slgcp_1.sv
tests/unit/solver/solver_tb.sv
