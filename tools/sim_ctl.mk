# Unit tests of the control blocks, in Verilator (through poppy) and in poppy's own simulator.
# Works included from the root Makefile or alone: make -f tools/sim_ctl.mk ctl-check

CTL_BUILD ?= build/ctl
CTL_TESTS ?= ring seq input store
CTL_SRAM_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
	RM_IHPSG13_1P_1024x64_c2_bm_bist.v RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)

CTL_SOURCES_ring = rtl/kit/ihp/kse_sync2.sv rtl/kit/ihp/kse_reset_sync.sv \
	rtl/kse_ring_node.sv rtl/kse_ring_bridge.sv rtl/kse_regs.sv tests/unit/ctl/ring_tb.sv
CTL_SOURCES_seq = rtl/kse_seq.sv tests/unit/ctl/seq_tb.sv
CTL_SOURCES_input = rtl/kit/ihp/kse_sram_1024x64.sv $(CTL_SRAM_MODELS) \
	rtl/kse_axis_in.sv rtl/kse_line_window.sv tests/unit/ctl/input_tb.sv
CTL_SOURCES_store = rtl/kit/ihp/kse_sram_512x64.sv $(CTL_SRAM_MODELS) \
	rtl/kse_ne_store.sv tests/unit/ctl/store_tb.sv

CTL_VERILATE = poppy verilate --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
	-DFUNCTIONAL -j 4 --x-assign unique --x-initial unique

.PHONY: ctl-check ctl-verilator ctl-poppy

ctl-check: ctl-verilator ctl-poppy

ctl-verilator: $(addprefix ctl-verilator-,$(CTL_TESTS))

ctl-poppy: $(addprefix ctl-poppy-,$(CTL_TESTS))

ctl-verilator-%:
	@mkdir -p $(CTL_BUILD)/$*
	$(CTL_VERILATE) --top-module $*_tb -Mdir $(CTL_BUILD)/$*/obj $(CTL_SOURCES_$*) > $(CTL_BUILD)/$*/verilate.log 2>&1 \
		|| { tail -30 $(CTL_BUILD)/$*/verilate.log; exit 1; }
	$(CTL_BUILD)/$*/obj/V$*_tb +verilator+rand+reset+2 > $(CTL_BUILD)/$*/verilator.log 2>&1; status=$$?; \
		tail -5 $(CTL_BUILD)/$*/verilator.log; grep -q "^PASS $*_tb" $(CTL_BUILD)/$*/verilator.log && test $$status -eq 0

ctl-poppy-%:
	@mkdir -p $(CTL_BUILD)/$*
	poppy sim -DFUNCTIONAL --top $*_tb $(CTL_SOURCES_$*) > $(CTL_BUILD)/$*/poppy.log 2>&1; status=$$?; \
		tail -5 $(CTL_BUILD)/$*/poppy.log; grep -q "^PASS $*_tb" $(CTL_BUILD)/$*/poppy.log && test $$status -eq 0
