rtl/kit/sky130/kse_sram_sky130.sv
rtl/kit/sky130/kse_sram_1024x64.sv
rtl/kit/sky130/kse_sram_512x64.sv
rtl/kit/sky130/kse_sram_512x32.sv
rtl/kit/sky130/kse_clock_gate.sv
rtl/kit/sky130/kse_sync2.sv
rtl/kit/sky130/kse_reset_sync.sv
