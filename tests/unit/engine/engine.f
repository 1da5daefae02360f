-f rtl/kit/ihp_models.f
rtl/kit/ihp/kse_clock_gate.sv
rtl/kit/ihp/kse_sram_512x32.sv
rtl/kse_fp_add.sv
rtl/kse_fp_from_int.sv
rtl/kse_lane_round.sv
rtl/kse_lane.sv
rtl/kse_bcast.sv
rtl/kse_align.sv
rtl/kse_sched.sv
rtl/kse_cal.sv
rtl/kse_out.sv
tests/unit/engine/engine_tb.sv
