# Top-level testbench in Verilator (as sign-off builds it) and in poppy, and the bench's own unit test.
# Works included from the root Makefile or alone:
#
#   make -f tools/sim_bench.mk bench-verilator    every run in Verilator, with its time
#   make -f tools/sim_bench.mk bench-four-state        every run in poppy (four-state)
#   make -f tools/sim_bench.mk bench-unit         the bench against a stand-in, with seeded faults
#   make -f tools/sim_bench.mk bench-verilator BENCH_RUNS="ring errors"

SHELL := /bin/bash

BENCH_BUILD ?= build/bench
BENCH_RUNS ?= workload stalls reset_core reset_ring ring errors edges swap frames cal_twice short_reset extremes
BENCH_PERIOD_NS ?= 8.928
BENCH_FILES := tb/kse_ring_driver.sv tb/kse_stream_source.sv tb/kse_stream_sink.sv tb/kse_tb.sv
BENCH_DESIGN = $(shell cat rtl/kit/ihp.f rtl/files.f) $(shell sed -e 's|\$$PDK_ROOT|$(PDK_ROOT)|' rtl/kit/ihp_models.f)

BENCH_VERILATE = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
	--build-jobs 4 --top-module kse_tb -o bench

# A run passes when its last line before the simulator's own report is BENCH PASS.
define bench_verdict
	grep -v -E '^(- |FIGURE |%Error: .*Verilog \$$stop|Aborting)' $(1) | grep -v '^\s*$$' | tail -1 | grep -q '^BENCH PASS$$'
endef

.PHONY: bench-check bench-verilator bench-four-state bench-unit

bench-check: bench-verilator bench-four-state

$(BENCH_BUILD)/verilator/obj/bench: $(BENCH_FILES) rtl/files.f $(shell cat rtl/files.f 2>/dev/null)
	@mkdir -p $(BENCH_BUILD)/verilator
	$(BENCH_VERILATE) --Mdir $(BENCH_BUILD)/verilator/obj $(BENCH_DESIGN) $(BENCH_FILES) \
		> $(BENCH_BUILD)/verilator/build.log 2>&1 || { grep -m 10 '%Error' $(BENCH_BUILD)/verilator/build.log; exit 1; }

bench-verilator: $(BENCH_BUILD)/verilator/obj/bench
	@failed=""; for run in $(BENCH_RUNS); do \
		log=$(BENCH_BUILD)/verilator/$$run.log; \
		start=$$(date +%s.%N); \
		$(BENCH_BUILD)/verilator/obj/bench +verilator+seed+1 +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		if $(call bench_verdict,$$log); then verdict=pass; else verdict=FAIL; failed="$$failed $$run"; fi; \
		printf '%-12s %-5s %6.1f s  %s\n' $$run $$verdict $$seconds "$$(grep -m 1 -E 'mismatch|check failed|Assertion failed' $$log)"; \
		grep '^FIGURE' $$log | sed 's/^/             /'; \
	done; test -z "$$failed" || { echo "failing runs:$$failed"; exit 1; }

bench-four-state:
	@mkdir -p $(BENCH_BUILD)/poppy
	@failed=""; for run in $(BENCH_RUNS); do \
		log=$(BENCH_BUILD)/poppy/$$run.log; \
		poppy sim -DFUNCTIONAL --timescale 1ns/1ps --top kse_tb $(BENCH_DESIGN) $(BENCH_FILES) \
			+test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
		if $(call bench_verdict,$$log) && test $$status -eq 0; then verdict=pass; else verdict=FAIL; failed="$$failed $$run"; fi; \
		printf '%-12s %-5s %s\n' $$run $$verdict "$$(grep -m 1 -E 'mismatch|check failed|ERROR' $$log)"; \
	done; test -z "$$failed" || { echo "failing runs:$$failed"; exit 1; }

# The stand-in answers the ring and checks input tags. Each seeded fault must fail
# some run: 1 corrupts a register write, 2 passes the hop count unchanged,
# 3 lets a core reset leave a handshake hanging, 4 lets a write land after a core reset,
# 5 answers a read that a new strobe cut short, 6 gives status 0 to a read whose
# answer came after its first data byte had left.
BENCH_UNIT_RUNS := ring reset_ring short_reset
BENCH_UNIT_FAULTS := 1 2 3 4 5 6

bench-unit:
	@mkdir -p $(BENCH_BUILD)/unit
	$(BENCH_VERILATE) -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir $(BENCH_BUILD)/unit/obj \
		tests/unit/bench/kse.sv $(BENCH_FILES) > $(BENCH_BUILD)/unit/build.log 2>&1 \
		|| { grep -m 10 '%Error' $(BENCH_BUILD)/unit/build.log; exit 1; }
	@for run in $(BENCH_UNIT_RUNS); do \
		log=$(BENCH_BUILD)/unit/$$run.log; \
		$(BENCH_BUILD)/unit/obj/bench +test=$$run > $$log 2>&1; \
		if $(call bench_verdict,$$log); then echo "$$run passes on the stand-in"; else echo "$$run fails on the stand-in"; exit 1; fi; \
	done
	@for fault in $(BENCH_UNIT_FAULTS); do \
		caught=""; for run in $(BENCH_UNIT_RUNS); do \
			log=$(BENCH_BUILD)/unit/$$run.fault$$fault.log; \
			$(BENCH_BUILD)/unit/obj/bench +test=$$run +fault=$$fault > $$log 2>&1; \
			$(call bench_verdict,$$log) || caught="$$caught $$run"; \
		done; \
		if test -n "$$caught"; then echo "fault $$fault caught by$$caught"; else echo "fault $$fault not caught"; exit 1; fi; \
	done
