# ECO 1 (release 1.2): the event interrupt, patched into release 1.1's routed layout. Included from
# the root Makefile.
#
#   make eco1-source    the checkout, with eco/eco1/*.patch applied, in build/eco1/src
#   make eco1-synth     the patched RTL synthesized for IHP and sky130 as in 1.1
#   make eco1           the ECO on 1.1's routed database, to GDS
#   make eco1-picture   doc/layout_eco1.png, the ECO's layout with its new cells marked
#   make eco1-units     the unit benches of the control blocks and the bench, on the patched copy
#   make eco1-checks    the project's own checks of the ECO's layout and netlist
#
# The patched copy is a whole checkout with its own build folder (build/eco1/build), so that every
# check of 1.1 runs on the ECO unchanged. The ECO's layout stage writes build/ihp/eco1 and then
# stands in the copy's build folder as its final stage, which the copy's make must never redo (-o).

ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_BUILD := $(ECO1)/build
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_LAYOUT := $(IHP)/eco1
ECO1_FINAL := $(ECO1_BUILD)/ihp/eco
ECO1_GDS := $(ECO1_BUILD)/ihp/gds/$(DESIGN_NAME).gds
ECO1_COPY_FILES = $(shell git ls-files --cached --others --exclude-standard 2>/dev/null || find . -path ./build -prune -o -path ./.git -prune -o -type f -print)

ECO1_MAKE = $(MAKE) --no-print-directory -C $(ECO1_SRC) BUILD=$(abspath $(ECO1_BUILD)) NUM_CORES=$(NUM_CORES) SIGNOFF_NAME=kse_eco1 \
	-o $(abspath $(ECO1_FINAL))/$(DESIGN_NAME).odb -o $(abspath $(ECO1_GDS))

ECO1_SCRIPTS := scripts/eco_patch.py scripts/eco_apply.tcl scripts/eco_route.tcl scripts/eco_splice.py \
	scripts/eco_close.tcl flow/eco_report.tcl flow/settings.tcl flow/libraries.tcl flow/corner_rc.tcl \
	flow/signoff_rc.tcl flow/extract.tcl flow/report_paths.tcl $(LAYOUT_HOOK)

.PHONY: eco1-source eco1-synth eco1 eco1-units eco1-picture eco1-checks eco1-gds

# Patched copy
eco1-source: $(ECO1)/design.json

$(BUILD)/keys/eco1-source: FORCE
	$(call key,$@,$(ECO1_COPY_FILES),eco1)

$(ECO1)/design.json: $(BUILD)/keys/eco1-source scripts/eco_design.py
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC) $(ECO1_BUILD)
	@echo "tar of the checkout's $(words $(ECO1_COPY_FILES)) files into $(ECO1_SRC)"
	@tar -c $(ECO1_COPY_FILES) | tar -x -C $(ECO1_SRC)
	for patch in $(ECO1_PATCHES); do \
	  patch -d $(ECO1_SRC) -p1 --forward --no-backup-if-mismatch -r - < $$patch > $(ECO1)/patch.log 2>&1 \
	    || { cat $(ECO1)/patch.log; echo "FAIL eco1-source: $$patch does not apply"; exit 1; }; \
	  echo "eco1-source: applied $$patch"; \
	done
	python3 scripts/eco_design.py $(ECO1_SRC)/design.json $(ECO1_SRC) > $@.part
	mv $@.part $@

# Synthesis of the patched RTL, with the script and settings of 1.1
eco1-synth: $(ECO1_BUILD)/ihp/synth/$(DESIGN_NAME).v $(ECO1_BUILD)/sky130/synth/$(DESIGN_NAME).v

# The ECO on 1.1's final database. The patch's netlist changes are found and applied in one
# session, the changed nets are routed in a second one with every other net held, and the third
# splices their wiring into the patched layout, repairs, fills, extracts and times both modes.
eco1: $(ECO1_GDS)

# The copy's make redoes synthesis only when its inputs' content changes.
$(ECO1_BUILD)/ihp/synth/$(DESIGN_NAME).v $(ECO1_BUILD)/sky130/synth/$(DESIGN_NAME).v: FORCE $(ECO1)/design.json
	$(ECO1_MAKE) $(abspath $@)

$(BUILD)/keys/eco1: FORCE $(BUILD)/keys/eco $(ECO1_BUILD)/ihp/synth/$(DESIGN_NAME).v
	$(call key,$@,$(BUILD)/keys/eco $(ECO1_BUILD)/ihp/synth/$(DESIGN_NAME).v $(ECO1_SCRIPTS) $(LAYOUT_CONSTRAINTS),$(LAYOUT_VERSION) $(EXTRACTOR))

$(ECO1_FINAL)/$(DESIGN_NAME).odb: $(BUILD)/keys/eco1 $(IHP)/eco/$(DESIGN_NAME).odb
	rm -rf $(ECO1_LAYOUT) $(ECO1_FINAL)
	mkdir -p $(ECO1_LAYOUT) $(ECO1_FINAL)
	python3 scripts/eco_patch.py --old $(IHP)/eco/$(DESIGN_NAME).v --new $(ECO1_BUILD)/ihp/synth/$(DESIGN_NAME).v \
	  --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --out $(ECO1_LAYOUT)/patch.json \
	  > $(ECO1_LAYOUT)/patch.log 2>&1 || { tail -30 $(ECO1_LAYOUT)/patch.log; exit 1; }
	grep "^eco1:" $(ECO1_LAYOUT)/patch.log
	ECO_START=$(IHP)/eco/$(DESIGN_NAME).odb PATCH=$(ECO1_LAYOUT)/patch.tcl RESULTS=$(ECO1_LAYOUT) SDC_FILE=constraints/kse_func.sdc \
	  SHIFT_SDC_FILE=constraints/kse_shift.sdc $(LAYOUT) scripts/eco_apply.tcl > $(ECO1_LAYOUT)/apply.log 2>&1 \
	  || { tail -30 $(ECO1_LAYOUT)/apply.log; exit 1; }
	grep "^eco1:" $(ECO1_LAYOUT)/apply.log
	RESULTS=$(ECO1_LAYOUT) $(LAYOUT) scripts/eco_route.tcl > $(ECO1_LAYOUT)/route.log 2>&1 \
	  || { tail -30 $(ECO1_LAYOUT)/route.log; exit 1; }
	grep "^eco1:" $(ECO1_LAYOUT)/route.log
	python3 scripts/eco_splice.py $(ECO1_LAYOUT)/placed.def $(ECO1_LAYOUT)/routed_touched.def $(ECO1_LAYOUT)/rerouted.txt \
	  $(ECO1_LAYOUT)/spliced.def > $(ECO1_LAYOUT)/splice.log 2>&1 || { tail -30 $(ECO1_LAYOUT)/splice.log; exit 1; }
	grep "^eco1:" $(ECO1_LAYOUT)/splice.log
	RESULTS=$(ECO1_LAYOUT) SDC_FILE=constraints/kse_func.sdc SHIFT_SDC_FILE=constraints/kse_shift.sdc \
	  $(LAYOUT) scripts/eco_close.tcl > $(ECO1_LAYOUT)/close.log 2>&1 || { tail -30 $(ECO1_LAYOUT)/close.log; exit 1; }
	grep "^eco1:" $(ECO1_LAYOUT)/close.log
	for mode in func shift; do \
	  ECO_MODE=$$mode SDC_FILE=constraints/kse_$$mode.sdc ECO_DB=$(ECO1_LAYOUT)/$(DESIGN_NAME).odb RESULTS=$(ECO1_LAYOUT) \
	    $(LAYOUT) flow/eco_report.tcl > $(ECO1_LAYOUT)/report_$$mode.log 2>&1 || { tail -30 $(ECO1_LAYOUT)/report_$$mode.log; exit 1; }; \
	  grep "^eco: final" $(ECO1_LAYOUT)/report_$$mode.log; \
	done
	mkdir -p $(ECO1_BUILD)/ihp/route
	cp $(ECO1_LAYOUT)/overflow.txt $(ECO1_BUILD)/ihp/route/overflow.txt
	cp -r $(ECO1_LAYOUT)/final $(ECO1_FINAL)/final
	cp $(ECO1_LAYOUT)/drc.rpt $(ECO1_LAYOUT)/antenna.rpt $(ECO1_FINAL)/
	for file in def v sdc odb; do cp $(ECO1_LAYOUT)/$(DESIGN_NAME).$$file $(ECO1_FINAL)/$(DESIGN_NAME).$$file.part; done
	for file in def v sdc odb; do mv $(ECO1_FINAL)/$(DESIGN_NAME).$$file.part $(ECO1_FINAL)/$(DESIGN_NAME).$$file; done

eco1-gds: $(ECO1_GDS)

$(ECO1_GDS): $(ECO1_FINAL)/$(DESIGN_NAME).odb flow/gds.py
	rm -rf $(@D)
	mkdir -p $(@D)
	klayout -zz -rd routed=$(ECO1_FINAL)/$(DESIGN_NAME).def -rd platform=$(PLATFORM_DIR) -rd top=$(DESIGN_NAME) \
	  -rd out=$@.part -r flow/gds.py > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	mv $@.part $@
	grep "^gds:" $(@D)/gds.log

# The project's own checks, run in the patched copy on the ECO's layout
ECO1_CHECKS ?= route check-layout check-clocks equiv scan-flush reset-xcheck trace-compare

# Picture of the ECO's layout for the README, its new cells marked
eco1-picture: $(ECO1_GDS)
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -rd def=$(ECO1_FINAL)/$(DESIGN_NAME).def -rd 'lefs=$(IHP_LEFS)' \
	  -rd marked=$(ECO1_LAYOUT)/cells.txt -rd 'marked_label=ECO 1' -rd image=doc/layout_eco1.png -r scripts/layout_image.py

# Unit benches of the patched copy, with the stand-in's two event faults
ECO1_BENCH_UNIT_FAULTS := 1 2 3 4 5 6 7 8

eco1-units: $(ECO1)/design.json
	$(ECO1_MAKE) ctl-check bench-unit BENCH_UNIT_FAULTS="$(ECO1_BENCH_UNIT_FAULTS)"

eco1-checks: $(ECO1_GDS)
	$(ECO1_MAKE) -k $(ECO1_CHECKS) SCAN_STAGE=eco

eco1-%: $(ECO1)/design.json
	$(ECO1_MAKE) $*
