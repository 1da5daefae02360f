# Gate-level checks of the netlists, in poppy with the kits' own cell models. Included from the
# root Makefile:
#
#   make reset-xcheck     RTL and IHP netlist from X: no unknown control output after reset
#   make trace-compare    RTL, IHP and sky130 netlists give the same output trace, cycle for cycle
#   make scan-flush       a pattern through every scan chain of the latest layout database
#   make gates-unit       the three checks on small stand-ins, good and faulty
#
#   make trace-compare TRACE_RUNS="workload stalls"
#   make scan-flush SCAN_STAGE=place

GATES_BUILD ?= $(BUILD)/gatelevel
GATES_THREADS ?= 4

GATES_POPPY = poppy sim -DFUNCTIONAL --timescale 1ns/1ps -nospecify
GATES_IHP_MODELS = $(shell sed -e 's|\$$PDK_ROOT|$(PDK_ROOT)|' rtl/kit/ihp_models.f)
GATES_SKY130_MODELS = -DUNIT_DELAY= $(shell grep -v '^+define' rtl/kit/sky130_models.f | sed -e 's|\$$PDK_ROOT|$(PDK_ROOT)|')
GATES_RTL_IHP = $(shell cat rtl/kit/ihp.f rtl/files.f)
GATES_BENCH = tb/kse_ring_driver.sv tb/kse_stream_source.sv tb/kse_stream_sink.sv tb/kse_tb.sv \
	tests/gatelevel/kse_trace_monitor.sv tests/gatelevel/kse_trace_top.sv

.PHONY: gates-check gates-unit reset-xcheck trace-compare scan-flush

gates-check: reset-xcheck trace-compare scan-flush

# Reset from X

reset-xcheck: $(IHP)/synth/$(DESIGN_NAME).v
	@mkdir -p $(GATES_BUILD)/xcheck
	@failed=""; for design in rtl netlist; do \
		if [ $$design = rtl ]; then sources="$(GATES_RTL_IHP)"; else sources=$<; fi; \
		log=$(GATES_BUILD)/xcheck/$$design.log; \
		start=$$(date +%s); \
		status=0; \
		$(GATES_POPPY) --threads $(GATES_THREADS) --top kse_reset_xcheck_tb $$sources $(GATES_IHP_MODELS) \
			tests/gatelevel/kse_reset_xcheck_tb.sv > $$log 2>&1 || status=$$?; \
		grep -m 8 '^\[' $$log | sed 's/^/  /' || true; \
		if [ $$status -eq 0 ] && grep -q '^PASS reset_xcheck' $$log; then verdict=PASS; else verdict=FAIL; failed="$$failed $$design"; fi; \
		echo "$$verdict reset-xcheck $$design, $$(( $$(date +%s) - start )) s: $$(grep -m 1 -E '^(PASS|FAIL) reset_xcheck' $$log | cut -d: -f2- || echo ' no verdict in the log')"; \
	done; \
	if [ -z "$$failed" ]; then echo "PASS reset-xcheck"; else echo "FAIL reset-xcheck:$$failed"; exit 1; fi

# Output traces of the RTL and both kits' netlists. The netlists must come from the same RTL,
# which the run records of synthesis show.

TRACE_RUNS ?= workload

define gates_rtl_inputs
python3 -c 'import json, sys; \
	inputs = [i for i in json.load(open(sys.argv[1]))["inputs"] if i["role"] == "rtl" and not i["path"].startswith("rtl/kit/")]; \
	print("\n".join(sorted(i["path"] + " " + i["sha256"] for i in inputs)))' $(1)
endef

trace-compare: $(IHP)/synth/$(DESIGN_NAME).v $(SKY130)/synth/$(DESIGN_NAME).v
	@mkdir -p $(GATES_BUILD)/trace
	@$(call gates_rtl_inputs,$(IHP)/synth/run.json) > $(GATES_BUILD)/trace/rtl_ihp.txt
	@$(call gates_rtl_inputs,$(SKY130)/synth/run.json) > $(GATES_BUILD)/trace/rtl_sky130.txt
	@test -s $(GATES_BUILD)/trace/rtl_ihp.txt || { echo "FAIL trace-compare: no RTL inputs in $(IHP)/synth/run.json"; exit 1; }
	@cmp -s $(GATES_BUILD)/trace/rtl_ihp.txt $(GATES_BUILD)/trace/rtl_sky130.txt \
		|| { echo "FAIL trace-compare: the netlists come from different RTL"; \
		     diff $(GATES_BUILD)/trace/rtl_ihp.txt $(GATES_BUILD)/trace/rtl_sky130.txt | grep '^<' | cut -c3- | cut -d' ' -f1; exit 1; }
	@sed 's/ .*//' $(GATES_BUILD)/trace/rtl_ihp.txt | xargs sha256sum | awk '{print $$2 " " $$1}' \
		| cmp -s - $(GATES_BUILD)/trace/rtl_ihp.txt \
		|| { echo "FAIL trace-compare: the RTL has changed since synthesis"; exit 1; }
	@failed=""; for run in $(TRACE_RUNS); do \
		start=$$(date +%s); \
		rm -f $(GATES_BUILD)/trace/$$run.*.log; \
		$(GATES_POPPY) --threads 1 --top kse_trace_top $(GATES_RTL_IHP) $(GATES_IHP_MODELS) $(GATES_BENCH) \
			+test=$$run > $(GATES_BUILD)/trace/$$run.rtl.log 2>&1 & \
		$(GATES_POPPY) --threads 2 --top kse_trace_top $(IHP)/synth/$(DESIGN_NAME).v $(GATES_IHP_MODELS) $(GATES_BENCH) \
			+test=$$run > $(GATES_BUILD)/trace/$$run.ihp.log 2>&1 & \
		$(GATES_POPPY) --threads 1 --top kse_trace_top $(SKY130)/synth/$(DESIGN_NAME).v $(GATES_SKY130_MODELS) $(GATES_BENCH) \
			+test=$$run 2>&1 | { grep -v -E '^ *[0-9]+ (Reading|Writing) ' || true; } > $(GATES_BUILD)/trace/$$run.sky130.log & \
		wait || true; \
		python3 scripts/trace_compare.py $$run rtl=$(GATES_BUILD)/trace/$$run.rtl.log \
			ihp=$(GATES_BUILD)/trace/$$run.ihp.log sky130=$(GATES_BUILD)/trace/$$run.sky130.log || failed="$$failed $$run"; \
		echo "  $$run took $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -z "$$failed" ]; then echo "PASS trace-compare"; else echo "FAIL trace-compare:$$failed"; exit 1; fi

# Scan flush of the latest layout database that holds stitched chains, or of SCAN_STAGE's

SCAN_STAGE ?= $(firstword $(foreach stage,eco route cts place,$(if $(wildcard $(IHP)/$(stage)/$(DESIGN_NAME).odb),$(stage))))
SCAN_DATABASE = $(IHP)/$(SCAN_STAGE)/$(DESIGN_NAME).odb

scan-flush:
	@test -n "$(SCAN_STAGE)" -a -f "$(SCAN_DATABASE)" || { echo "FAIL scan-flush: no layout database (make place)"; exit 1; }
	@mkdir -p $(GATES_BUILD)/scan
	@start=$$(date +%s); \
	DATABASE=$(SCAN_DATABASE) NETLIST=$(GATES_BUILD)/scan/$(DESIGN_NAME).v $(LAYOUT) scripts/scan_flush.tcl \
		> $(GATES_BUILD)/scan/netlist.log 2>&1 || { tail -20 $(GATES_BUILD)/scan/netlist.log; echo "FAIL scan-flush: no netlist"; exit 1; }; \
	echo "scan-flush on $(SCAN_DATABASE)"; \
	fill=$$(python3 scripts/scan_flush.py fill $(GATES_BUILD)/scan/$(DESIGN_NAME).v) || { echo "FAIL scan-flush: no chains traced"; exit 1; }; \
	status=0; \
	$(GATES_POPPY) --threads $(GATES_THREADS) --top kse_scan_flush_tb $(GATES_BUILD)/scan/$(DESIGN_NAME).v $(GATES_IHP_MODELS) \
		tests/gatelevel/kse_scan_flush_tb.sv +fill_cycles=$$fill > $(GATES_BUILD)/scan/flush.log 2>&1 || status=$$?; \
	verdict=0; \
	python3 scripts/scan_flush.py judge $(GATES_BUILD)/scan/$(DESIGN_NAME).v $(GATES_BUILD)/scan/flush.log || verdict=$$?; \
	echo "  took $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 -a $$verdict -eq 0 || { test $$status -eq 0 || echo "FAIL scan-flush: the simulation stopped with status $$status"; exit 1; }

# The checks' own test: stand-ins of the stitched netlist in IHP cells and small bench logs. The
# good stand-in and the equal trace must pass; every other one must fail.

GATES_UNIT = $(GATES_BUILD)/unit
GATES_CELLS = $(filter %sg13g2_stdcell.v %sg13g2_udp.v,$(GATES_IHP_MODELS))

gates-unit:
	@mkdir -p $(GATES_UNIT)
	@wrong=""; \
	for variant in good cut inverted unbalanced loose; do \
		netlist=$(GATES_UNIT)/$$variant.v; \
		python3 tests/unit/gatelevel/fake_kse.py $$variant $$netlist; \
		fill=$$(python3 scripts/scan_flush.py fill $$netlist); \
		status=0; \
		$(GATES_POPPY) --threads 1 --top kse_scan_flush_tb $$netlist $(GATES_CELLS) tests/gatelevel/kse_scan_flush_tb.sv \
			+fill_cycles=$$fill > $(GATES_UNIT)/$$variant.flush.log 2>&1 || status=$$?; \
		python3 scripts/scan_flush.py judge $$netlist $(GATES_UNIT)/$$variant.flush.log > $(GATES_UNIT)/$$variant.judge.log 2>&1 || status=1; \
		if [ $$status -eq 0 ]; then result=passes; else result=fails; fi; \
		echo "scan-flush on $$variant $$result"; \
		if [ $$variant = good ] && [ $$status -ne 0 ]; then wrong="$$wrong scan-flush:$$variant"; fi; \
		if [ $$variant != good ] && [ $$status -eq 0 ]; then wrong="$$wrong scan-flush:$$variant"; fi; \
	done; \
	for variant in good no_reset; do \
		netlist=$(GATES_UNIT)/$$variant.v; \
		python3 tests/unit/gatelevel/fake_kse.py $$variant $$netlist; \
		status=0; \
		$(GATES_POPPY) --threads 1 --top kse_reset_xcheck_tb $$netlist $(GATES_CELLS) tests/gatelevel/kse_reset_xcheck_tb.sv \
			> $(GATES_UNIT)/$$variant.xcheck.log 2>&1 || status=$$?; \
		grep -q '^PASS reset_xcheck' $(GATES_UNIT)/$$variant.xcheck.log || status=1; \
		if [ $$status -eq 0 ]; then result=passes; else result=fails; fi; \
		echo "reset-xcheck on $$variant $$result"; \
		if [ $$variant = good ] && [ $$status -ne 0 ]; then wrong="$$wrong reset-xcheck:$$variant"; fi; \
		if [ $$variant != good ] && [ $$status -eq 0 ]; then wrong="$$wrong reset-xcheck:$$variant"; fi; \
	done; \
	python3 tests/unit/gatelevel/trace_logs.py $(GATES_UNIT)/traces; \
	for case in same differ short no_trace bench_fail no_verdict; do \
		status=0; \
		python3 scripts/trace_compare.py trial reference=$(GATES_UNIT)/traces/reference.log \
			$$case=$(GATES_UNIT)/traces/$$case.log > $(GATES_UNIT)/traces/$$case.compare.log 2>&1 || status=$$?; \
		if [ $$status -eq 0 ]; then result=passes; else result=fails; fi; \
		echo "trace-compare on $$case $$result"; \
		if [ $$case = same ] && [ $$status -ne 0 ]; then wrong="$$wrong trace-compare:$$case"; fi; \
		if [ $$case != same ] && [ $$status -eq 0 ]; then wrong="$$wrong trace-compare:$$case"; fi; \
	done; \
	if [ -z "$$wrong" ]; then echo "PASS gates-unit"; else echo "FAIL gates-unit, wrong verdicts:$$wrong"; exit 1; fi
