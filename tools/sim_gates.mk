# Gate-level checks of the netlists, in poppy with the kits' own cell models. Included from the
# root Makefile:
#
#   make reset-xcheck     RTL and IHP netlist from X: no unknown control output after reset
#   make trace-compare    RTL, IHP final netlist and sky130 reference give the same output trace, cycle for cycle
#   make scan-flush       a pattern through every scan chain of the latest layout database
#   make sram-latency     both kits' SRAM wrappers give the same read latency
#   make gates-unit       the checks on small stand-ins, good and faulty
#
#   make trace-compare TRACE_RUNS="workload stalls"
#   make trace-compare TRACE_NETLIST=synth
#   make scan-flush SCAN_STAGE=place

GATES_BUILD ?= $(BUILD)/gatelevel
GATES_THREADS ?= 4

GATES_POPPY = poppy sim -DFUNCTIONAL --timescale 1ns/1ps -nospecify
GATES_IHP_MODELS = $(shell sed -e 's|\$$PDK_ROOT|$(PDK_ROOT)|' rtl/kit/ihp_models.f)
GATES_SKY130_MODELS = -DUNIT_DELAY= $(shell grep -v '^+define' rtl/kit/sky130_models.f | sed -e 's|\$$PDK_ROOT|$(PDK_ROOT)|')
GATES_RTL_IHP = $(shell cat rtl/kit/ihp.f rtl/files.f)
GATES_BENCH = tb/kse_ring_driver.sv tb/kse_stream_source.sv tb/kse_stream_sink.sv tb/kse_tb.sv \
	tests/gatelevel/kse_trace_monitor.sv tests/gatelevel/kse_trace_top.sv

.PHONY: gates-check gates-unit reset-xcheck trace-compare sram-latency scan-flush

gates-check: reset-xcheck sram-latency trace-compare scan-flush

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

# Output traces of the RTL, the IHP netlist and the sky130 reference, every bench run. The IHP side is
# the final netlist of the layout unless TRACE_NETLIST=synth. The netlists must come from the same
# RTL, which the run records of synthesis show, and the reference must be synthesized at ss, 1.60 V,
# 100 C.

TRACE_RUNS ?= $(shell sed -n 's/^ *"+test=\([a-z0-9_]*\)",\{0,1\}$$/\1/p' design.json)
TRACE_NETLIST ?= final
TRACE_TIMEOUT ?= 1800
TRACE_DIR = $(GATES_BUILD)/trace
TRACE_INPUTS = $(TRACE_DIR)/inputs
TRACE_SKY130_CELLS = sky130_fd_sc_hd__ss_100C_1v60.lib

ifeq ($(TRACE_NETLIST),synth)
TRACE_IHP = $(IHP)/synth/$(DESIGN_NAME).v
TRACE_IHP_STAGE = $(IHP)/synth/$(DESIGN_NAME).v
else ifeq ($(TRACE_NETLIST),final)
TRACE_IHP = $(IHP)/eco/$(DESIGN_NAME).v
TRACE_IHP_STAGE = $(IHP)/eco/$(DESIGN_NAME).odb
else
$(error TRACE_NETLIST is final or synth, not $(TRACE_NETLIST))
endif

define gates_rtl_inputs
python3 -c 'import json, sys; \
	inputs = [i for i in json.load(open(sys.argv[1]))["inputs"] if i["role"] == "rtl" and not i["path"].startswith("rtl/kit/")]; \
	print("\n".join(sorted(i["path"] + " " + i["sha256"] for i in inputs)))' $(1)
endef

# Every RTL input of a synthesis run, kit included, as sha256sum -c reads it
define gates_rtl_hashes
python3 -c 'import json, sys; \
	print("\n".join(i["sha256"] + "  " + i["path"] for i in json.load(open(sys.argv[1]))["inputs"] if i["role"] == "rtl"))' $(1)
endef

# Exactly one cell library, the slow one, and a synthesis run that ended well
define gates_sky130_corner
python3 -c 'import json, sys; \
	record = json.load(open(sys.argv[1])); \
	cells = [i["path"] for i in record["inputs"] if i["role"] == "liberty" and "sky130_fd_sc_hd" in i["path"]]; \
	sys.exit(0 if record.get("end") == "pass" and [c.rsplit("/", 1)[-1] for c in cells] == [sys.argv[2]] else 1)' $(1) $(2)
endef

# One simulation: arguments run and build. It runs in the snapshot of its inputs, because the bench
# reads its cases from tests/cases below the working folder. The SRAM model prints every access,
# which is dropped.
TRACE_JOB = run=$$1; build=$$2; \
	case $$build in \
	  rtl) sources="$(GATES_RTL_IHP) $(GATES_IHP_MODELS)";; \
	  ihp) sources="ihp.v $(GATES_IHP_MODELS)";; \
	  sky130) sources="sky130.v $(GATES_SKY130_MODELS)";; \
	esac; \
	log=$(abspath $(TRACE_DIR))/$$run.$$build; \
	start=$$(date +%s); \
	cd $(TRACE_INPUTS); \
	timeout $(TRACE_TIMEOUT) $(GATES_POPPY) --threads 1 --build-threads 1 --top kse_trace_top $$sources $(GATES_BENCH) \
	  +test=$$run 2>&1 | { grep -v -E "^ *[0-9]+ (Reading|Writing) " || true; } > $$log.log; \
	echo "$${PIPESTATUS[0]} $$(( $$(date +%s) - start ))" > $$log.status

trace-compare: $(TRACE_IHP_STAGE) $(SKY130)/synth/$(DESIGN_NAME).v
	@test -s $(TRACE_IHP) || { echo "FAIL trace-compare: no netlist $(TRACE_IHP)"; exit 1; }
	@test $(TRACE_IHP) = $(IHP)/synth/$(DESIGN_NAME).v -o $(TRACE_IHP) -nt $(IHP)/synth/$(DESIGN_NAME).v \
		|| { echo "FAIL trace-compare: $(TRACE_IHP) is older than the synthesized netlist"; exit 1; }
	@$(call gates_sky130_corner,$(SKY130)/synth/run.json,$(TRACE_SKY130_CELLS)) \
		|| { echo "FAIL trace-compare: $(SKY130)/synth/run.json shows no passing synthesis on $(TRACE_SKY130_CELLS) alone"; exit 1; }
	@test -n "$(strip $(TRACE_RUNS))" || { echo "FAIL trace-compare: no bench runs"; exit 1; }

# Every simulation reads the same copy of the RTL, bench, cases and netlists, taken here
	@rm -rf $(TRACE_DIR)
	@mkdir -p $(TRACE_INPUTS)
	@tar -c $(GATES_RTL_IHP) $(GATES_BENCH) tests/cases | tar -x -C $(TRACE_INPUTS)
	@cp $(TRACE_IHP) $(TRACE_INPUTS)/ihp.v
	@cp $(SKY130)/synth/$(DESIGN_NAME).v $(TRACE_INPUTS)/sky130.v

	@$(call gates_rtl_inputs,$(IHP)/synth/run.json) > $(TRACE_DIR)/rtl_ihp.txt
	@$(call gates_rtl_inputs,$(SKY130)/synth/run.json) > $(TRACE_DIR)/rtl_sky130.txt
	@test -s $(TRACE_DIR)/rtl_ihp.txt || { echo "FAIL trace-compare: no RTL inputs in $(IHP)/synth/run.json"; exit 1; }
	@cmp -s $(TRACE_DIR)/rtl_ihp.txt $(TRACE_DIR)/rtl_sky130.txt \
		|| { echo "FAIL trace-compare: the netlists come from different RTL"; \
		     diff $(TRACE_DIR)/rtl_ihp.txt $(TRACE_DIR)/rtl_sky130.txt | grep '^<' | cut -c3- | cut -d' ' -f1; exit 1; }
	@$(call gates_rtl_hashes,$(IHP)/synth/run.json) > $(TRACE_DIR)/rtl_hashes.txt
	@cd $(TRACE_INPUTS) && sha256sum --quiet -c $(abspath $(TRACE_DIR))/rtl_hashes.txt > $(abspath $(TRACE_DIR))/rtl_changed.txt 2>&1 \
		|| { echo "FAIL trace-compare: the RTL has changed since synthesis"; sed 's/^/  /' $(abspath $(TRACE_DIR))/rtl_changed.txt; exit 1; }

	@echo "trace-compare of $(TRACE_IHP), $(SKY130)/synth/$(DESIGN_NAME).v and the RTL, $(words $(TRACE_RUNS)) runs, $(GATES_THREADS) at a time"
	@for build in ihp sky130 rtl; do for run in $(TRACE_RUNS); do echo "$$run $$build"; done; done \
		| xargs -P $(GATES_THREADS) -L 1 bash -c '$(TRACE_JOB)' trace
	@failed=""; for run in $(TRACE_RUNS); do \
		times=""; stopped=""; \
		for build in ihp sky130 rtl; do \
			read status seconds < $(TRACE_DIR)/$$run.$$build.status || { status=none; seconds=0; }; \
			times="$$times $$build $$seconds s,"; \
			test "$$status" = 0 || stopped="$$stopped $$build (status $$status)"; \
		done; \
		test -z "$$stopped" || echo "  $$run: the simulation stopped badly in$$stopped"; \
		python3 scripts/trace_compare.py $$run ihp=$(TRACE_DIR)/$$run.ihp.log \
			sky130=$(TRACE_DIR)/$$run.sky130.log rtl=$(TRACE_DIR)/$$run.rtl.log && test -z "$$stopped" || failed="$$failed $$run"; \
		echo "  $$run took$${times%,}"; \
	done; \
	if [ -z "$$failed" ]; then echo "PASS trace-compare"; else echo "FAIL trace-compare:$$failed"; exit 1; fi

# Read latency of the SRAM wrappers of each kit against one memory model. The sky130 macro drives
# its data after the falling edge, and its wrapper must still show a read at the next rising edge.

GATES_SRAM_IHP = $(filter rtl/kit/ihp/kse_sram_%,$(shell cat rtl/kit/ihp.f))
GATES_SRAM_SKY130 = $(filter rtl/kit/sky130/kse_sram_%,$(shell cat rtl/kit/sky130.f))

sram-latency:
	@mkdir -p $(GATES_BUILD)/latency
	@failed=""; for kit in ihp sky130; do \
		if [ $$kit = ihp ]; then sources="$(GATES_SRAM_IHP) $(GATES_IHP_MODELS)"; \
		else sources="$(GATES_SRAM_SKY130) $(GATES_SKY130_MODELS)"; fi; \
		log=$(GATES_BUILD)/latency/$$kit.log; \
		$(GATES_POPPY) --threads 1 --top kse_sram_latency_tb $$sources tests/gatelevel/kse_sram_latency_tb.sv 2>&1 \
			| { grep -v -E '^ *[0-9]+ (Reading|Writing) ' || true; } > $$log; \
		status=$${PIPESTATUS[0]}; \
		if [ $$status -eq 0 ] && grep -q '^PASS sram_latency' $$log; then verdict=PASS; else verdict=FAIL; failed="$$failed $$kit"; fi; \
		echo "$$verdict sram-latency $$kit: $$(grep -m 1 -E '(PASS|FAIL) sram_latency' $$log | sed 's/.*sram_latency: //' || echo 'no verdict in the log')"; \
	done; \
	if [ -z "$$failed" ]; then echo "PASS sram-latency"; else echo "FAIL sram-latency:$$failed"; exit 1; fi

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

# The checks' own test: stand-ins of the stitched netlist in IHP cells, the sky130 SRAM wrapper with
# its output one cycle late or not held, and small bench logs. The good stand-in, the wrapper as it
# is and the equal trace must pass; every other one must fail.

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
	for variant in good late unheld; do \
		wrapper=$(GATES_UNIT)/sram_$$variant.sv; \
		case $$variant in \
		  good) output='assign rdata = read_pending ? selected : held;';; \
		  late) output='assign rdata = held;';; \
		  unheld) output='assign rdata = selected;';; \
		esac; \
		sed "s/assign rdata = read_pending ? selected : held;/$$output/" rtl/kit/sky130/kse_sram_sky130.sv > $$wrapper; \
		grep -q -F "$$output" $$wrapper || { echo "no $$variant wrapper written"; wrong="$$wrong sram-latency:$$variant"; continue; }; \
		$(GATES_POPPY) --threads 1 --top kse_sram_latency_tb $$wrapper $(filter-out %/kse_sram_sky130.sv,$(GATES_SRAM_SKY130)) \
			$(GATES_SKY130_MODELS) tests/gatelevel/kse_sram_latency_tb.sv 2>&1 \
			| { grep -v -E '^ *[0-9]+ (Reading|Writing) ' || true; } > $(GATES_UNIT)/sram_$$variant.log; \
		status=$${PIPESTATUS[0]}; \
		grep -q '^PASS sram_latency' $(GATES_UNIT)/sram_$$variant.log || status=1; \
		if [ $$status -eq 0 ]; then result=passes; else result=fails; fi; \
		echo "sram-latency on $$variant $$result"; \
		if [ $$variant = good ] && [ $$status -ne 0 ]; then wrong="$$wrong sram-latency:$$variant"; fi; \
		if [ $$variant != good ] && [ $$status -eq 0 ]; then wrong="$$wrong sram-latency:$$variant"; fi; \
	done; \
	python3 tests/unit/gatelevel/trace_logs.py $(GATES_UNIT)/traces; \
	for case in same differ moved short no_trace bench_fail no_verdict; do \
		status=0; \
		python3 scripts/trace_compare.py trial reference=$(GATES_UNIT)/traces/reference.log \
			$$case=$(GATES_UNIT)/traces/$$case.log > $(GATES_UNIT)/traces/$$case.compare.log 2>&1 || status=$$?; \
		if [ $$status -eq 0 ]; then result=passes; else result=fails; fi; \
		echo "trace-compare on $$case $$result"; \
		if [ $$case = same ] && [ $$status -ne 0 ]; then wrong="$$wrong trace-compare:$$case"; fi; \
		if [ $$case != same ] && [ $$status -eq 0 ]; then wrong="$$wrong trace-compare:$$case"; fi; \
	done; \
	if [ -z "$$wrong" ]; then echo "PASS gates-unit"; else echo "FAIL gates-unit, wrong verdicts:$$wrong"; exit 1; fi
