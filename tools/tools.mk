# Tool commands behind the stages of the root Makefile.
# Synthesis runs gatesyn, layout runs laypnr; both read the variables that the Makefile exports.

SYNTHESIZE = gatesyn --run-record $(@D)/run.json tools/synth.tcl
LAYOUT = laypnr -exit
export LAYOUT_HOOK := tools/layout_hook.tcl
# The 125 MHz grade is synthesized at gatesyn's high effort (synthesize -effort high), which met
# the 8.0 ns estimate 0.32 ns closer than the default and with 1% less area.
ifeq ($(GRADE),125)
export SYNTH_EFFORT := high
endif
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null | head -1)
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)

# laypnr's tree builder spends skew on the data paths unless it is bounded; -no_timing builds for
# balance alone, which the SRAM offset needs. OpenROAD's builder has neither option.
export CLOCK_TREE_OPTIONS := -max_skew 0.15 -no_timing

# Equivalence of a netlist of the flow with the RTL, by eqcheck against gatesyn's reference. eqcheck
# refuses a path through a link and inputs in its working folder, so it runs in the real build
# folder with its inputs one folder below. The scan outputs exist only in the netlist's sense and are
# taken off both sides; scan_en is held low.
EQUIVALENCE_DIR = $(realpath $(BUILD))/ihp/eqcheck
EQUIVALENCE_LIBS = $(foreach lib,$(IHP_SLOW_LIBS),$(realpath $(lib)))

define EQUIVALENCE
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	gatesyn ref --top $(DESIGN_NAME) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --remove-port scan_out \
	  --findings $(EQUIVALENCE_DIR)/in/findings.txt -o $(EQUIVALENCE_DIR)/in/ref.v \
	  $(RTL_FILES) $(IHP_KIT_FILES) > $(EQUIVALENCE_DIR)/ref.log 2>&1 || { tail -20 $(EQUIVALENCE_DIR)/ref.log; exit 1; }
	python3 scripts/drop_ports.py $(1) $(EQUIVALENCE_DIR)/in/net.v scan_out
	cp -r $(realpath $(IHP)/synth/stages) $(EQUIVALENCE_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIVALENCE_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {rst_n: 0, ring_rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: 3000"; \
	} > $(EQUIVALENCE_DIR)/job.yaml
	cd $(EQUIVALENCE_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -20 eqcheck.log; exit 1; }
	grep -i "verdict" $(EQUIVALENCE_DIR)/eqcheck.log | tail -1
endef
comma := ,
