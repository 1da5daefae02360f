rtl/kit/ihp/kse_sram_1024x64.sv
rtl/kit/ihp/kse_sram_512x64.sv
rtl/kit/ihp/kse_sram_512x32.sv
rtl/kit/ihp/kse_clock_gate.sv
rtl/kit/ihp/kse_sync2.sv
rtl/kit/ihp/kse_reset_sync.sv
