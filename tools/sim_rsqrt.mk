# Exhaustive check of kse_rsqrt, a C++ harness built by Verilator.
# Works included from the root Makefile or alone: make -f tools/sim_rsqrt.mk rsqrt-check
#
# The harness runs 2^24 cycles: 2 s when Verilator compiles it, 85 s under poppy's
# Verilator interface, so this check builds with Verilator itself.

RSQRT_BUILD ?= build/rsqrt
RSQRT_SOURCES ?= rtl/kse_rsqrt_pkg.sv rtl/kse_rsqrt.sv
RSQRT_VECTORS ?= 262144

RSQRT_VERILATE = verilator --cc --exe --build -j 4 --assert -O3 --x-assign unique --x-initial unique \
	-Wno-fatal -Wno-lint -Wno-style --top-module kse_rsqrt -Mdir $(RSQRT_BUILD)/obj -o rsqrt_check \
	-CFLAGS -O2

.PHONY: rsqrt-check rsqrt-tables

rsqrt-check:
	@mkdir -p $(RSQRT_BUILD)
	python3 tests/rsqrt/model_vectors.py --count $(RSQRT_VECTORS) --seed 1 > $(RSQRT_BUILD)/vectors.txt
	$(RSQRT_VERILATE) $(RSQRT_SOURCES) $(CURDIR)/tests/rsqrt/rsqrt_check.cpp > $(RSQRT_BUILD)/verilate.log 2>&1 \
		|| { tail -20 $(RSQRT_BUILD)/verilate.log; exit 1; }
	$(RSQRT_BUILD)/obj/rsqrt_check $(RSQRT_BUILD)/vectors.txt +verilator+rand+reset+2 +verilator+seed+7

# Regenerates the coefficient tables in memory and fails if the committed ones differ.
rsqrt-tables:
	python3 rtl/gen/rsqrt_coeffs.py --check
