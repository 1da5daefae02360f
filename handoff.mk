# Hand-off views of a final layout for chip integration: make handoff writes those of release 1.2,
# the layout of ECO 1, in build/handoff/, and those of release 1.3, the 125 MHz grade, in
# build/handoff-1.3/. HANDOFF_RELEASE=1.1 (or 1.2, 1.3) with handoff-one writes one release's.
# Included from the root Makefile after the layout stages.

HANDOFF_RELEASE ?= 1.2
HANDOFF_RELEASES ?= 1.2 1.3
HANDOFF_SDC_PREFIX := constraints/$(DESIGN_NAME)

# Each release has its own folder, because a view that is newer than the other release's layout
# would never be rewritten.
ifeq ($(HANDOFF_RELEASE),1.2)
HANDOFF := $(BUILD)/handoff
HANDOFF_STAGE ?= $(abspath $(BUILD))/eco1/build/ihp/eco
HANDOFF_GDS ?= $(abspath $(BUILD))/eco1/build/ihp/gds/$(DESIGN_NAME).gds
HANDOFF_SYNTH ?= $(abspath $(BUILD))/eco1/build/ihp/synth
HANDOFF_SOURCE ?= $(abspath $(BUILD))/eco1/src
HANDOFF_PATCHES ?= $(sort $(wildcard eco/eco1/*.patch))
HANDOFF_DIODES ?= kept
SIGNOFF_REPORT ?= $(BUILD)/signoff/eco1/report.json
else ifeq ($(HANDOFF_RELEASE),1.1)
HANDOFF := $(BUILD)/handoff-1.1
HANDOFF_STAGE ?= $(IHP)/eco
HANDOFF_GDS ?= $(IHP)/gds/$(DESIGN_NAME).gds
HANDOFF_SYNTH ?= $(IHP)/synth
HANDOFF_DIODES ?= removed
SIGNOFF_REPORT ?= $(BUILD)/signoff/full/report.json
else ifeq ($(HANDOFF_RELEASE),1.3)
HANDOFF := $(BUILD)/handoff-1.3
HANDOFF_STAGE ?= $(abspath $(BUILD))/kse125/build/ihp/eco
HANDOFF_GDS ?= $(abspath $(BUILD))/kse125/build/ihp/gds/$(DESIGN_NAME).gds
HANDOFF_SYNTH ?= $(abspath $(BUILD))/kse125/build/ihp/synth
HANDOFF_SOURCE ?= $(abspath $(BUILD))/eco1/src
HANDOFF_PATCHES ?= $(sort $(wildcard eco/eco1/*.patch))
HANDOFF_DIODES ?= kept
HANDOFF_SDC_PREFIX := constraints/kse125
SIGNOFF_REPORT ?= $(BUILD)/signoff/kse125/report.json
else
$(error HANDOFF_RELEASE is 1.1, 1.2 or 1.3, not $(HANDOFF_RELEASE))
endif

HANDOFF_LOG := $(HANDOFF)/log
HANDOFF_DB := $(HANDOFF_STAGE)/$(DESIGN_NAME).odb
HANDOFF_DEF := $(HANDOFF_STAGE)/$(DESIGN_NAME).def
HANDOFF_CORNERS := slow fast
HANDOFF_MODES := func shift
HANDOFF_VIEWS_SDC := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN_NAME)_func_views_$(corner).sdc)
HANDOFF_LAYOUT := $(HANDOFF)/$(DESIGN_NAME).lef $(HANDOFF)/$(DESIGN_NAME)_pg.v
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN_NAME)_$(corner).spef)
HANDOFF_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN_NAME)_$(corner).lib)
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN_NAME)_$(mode)_$(corner).sdc))
# The standalone SDCs are resolved in OpenROAD from the DEF, as sign-off reads the layout.
SDC_RESOLVER ?= openroad -no_splash -no_init -threads 1 -exit
HANDOFF_FILES := $(HANDOFF)/$(DESIGN_NAME).gds $(HANDOFF)/$(DESIGN_NAME).v $(HANDOFF_LAYOUT) $(HANDOFF_SPEF) \
	$(HANDOFF_LIBERTY) $(HANDOFF_SDC) $(HANDOFF_VIEWS_SDC)
HANDOFF_SCRIPTS := flow/settings.tcl flow/libraries.tcl

# The kit's views in the build folder, which the release's own layout may not have made here
$(HANDOFF_FILES): | $(PLATFORM_DIR)/cells.tcl

# The hand-off of ECO 1 reads its layout as make eco1 left it and sign-off read it, and never redoes
# it: eco.mk copies the whole checkout again after any change to it, under a sign-off that may be
# reading the copy. Its files are named by absolute paths, which no rule of eco.mk builds.
ifneq ($(filter 1.2 1.3,$(HANDOFF_RELEASE)),)
$(HANDOFF_DB) $(HANDOFF_GDS) $(HANDOFF_SYNTH)/run.json:
	@echo "FAIL handoff: no $@ (make eco1 builds release 1.2 and make kse125-gds release 1.3)"
	@exit 1
endif

.PHONY: handoff handoff-one handoff-files handoff-sdc-check
handoff:
	for release in $(HANDOFF_RELEASES); do $(MAKE) --no-print-directory handoff-one HANDOFF_RELEASE=$$release || exit 1; done

handoff-one: handoff-files handoff-sdc-check
handoff-files: $(HANDOFF)/MANIFEST.rst

$(HANDOFF)/$(DESIGN_NAME).gds: $(HANDOFF_GDS)
	mkdir -p $(@D)
	cp $< $@

# The netlist that the equivalence check proves. Release 1.1 wrote it without the antenna diodes,
# which left their pin load out of timing (up to 0.05 ns at the SRAM pins). From ECO 1 on it keeps
# them, so it must hold exactly the diodes of the DEF.
$(HANDOFF)/$(DESIGN_NAME).v: $(HANDOFF_DB)
	mkdir -p $(@D) $(HANDOFF_LOG)
	cp $(HANDOFF_STAGE)/$(DESIGN_NAME).v $@.part
	netlist=$$(grep -c -E '^\s*sg13g2_antennanp\s' $@.part); \
	layout=$$(awk '/^COMPONENTS /{inside = 1} /^END COMPONENTS/{inside = 0} inside && $$1 == "-" && $$3 == "sg13g2_antennanp" {count++} \
	  END {print count + 0}' $(HANDOFF_DEF)); \
	echo "handoff: $$netlist antenna diodes in $(notdir $@), $$layout in $(HANDOFF_DEF), diodes $(HANDOFF_DIODES)" \
	  | tee $(HANDOFF_LOG)/diodes.txt; \
	case "$(HANDOFF_DIODES)" in \
	  kept) [ "$$netlist" -eq "$$layout" ] ;; \
	  removed) [ "$$netlist" -eq 0 ] ;; \
	  *) false ;; \
	esac || { echo "FAIL handoff: $(notdir $@) does not hold the diodes as HANDOFF_DIODES=$(HANDOFF_DIODES) says"; rm $@.part; exit 1; }
	mv $@.part $@

# Standalone constraints, one session for each mode and corner. The port delays that count from the
# mean clock arrival at the registers become plain numbers of this layout, so a timer without
# sign-off's helper reads them.
define handoff_sdc
$(HANDOFF)/$(DESIGN_NAME)_$(1)_$(2).sdc: $(HANDOFF_SDC_PREFIX)_$(1).sdc $(HANDOFF)/$(DESIGN_NAME)_$(2).spef $(HANDOFF_DB) \
	  flow/handoff_sdc.tcl $(HANDOFF_SCRIPTS)
	rm -f $$@
	mkdir -p $(HANDOFF_LOG)
	CORNER=$(2) DEF_FILE=$(HANDOFF_DEF) SPEF_FILE=$(HANDOFF)/$(DESIGN_NAME)_$(2).spef SDC_FILE=$$< OUTPUT=$$@ \
	  $(SDC_RESOLVER) flow/handoff_sdc.tcl > $(HANDOFF_LOG)/sdc_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_LOG)/sdc_$(1)_$(2).log; rm -f $$@; exit 1; }
	grep "^handoff:" $(HANDOFF_LOG)/sdc_$(1)_$(2).log
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,$(mode),$(corner)))))

# The timing views are written without port drivers, because the driver of the clock port would
# be counted into every arc of a view. Each corner has its own file, as its port delays differ.
$(HANDOFF)/$(DESIGN_NAME)_func_views_%.sdc: $(HANDOFF)/$(DESIGN_NAME)_func_%.sdc
	mkdir -p $(@D)
	grep -v -E '^\s*set_driving_cell' $< > $@.part
	if grep -n set_driving_cell $@.part; then echo "FAIL handoff: set_driving_cell left in $@"; rm $@.part; exit 1; fi
	mv $@.part $@

# Parasitics of the final DEF at both corners
$(HANDOFF_SPEF) &: $(HANDOFF_DB) flow/extract.tcl flow/settings.tcl
	rm -f $(HANDOFF_SPEF)
	mkdir -p $(HANDOFF_LOG)
	EXTRACT_DEF=$(HANDOFF_DEF) EXTRACT_OUT=$(HANDOFF) $(EXTRACTOR) flow/extract.tcl \
	  > $(HANDOFF_LOG)/extract.log 2>&1 || { tail -20 $(HANDOFF_LOG)/extract.log; rm -f $(HANDOFF_SPEF); exit 1; }
	grep "^extract:" $(HANDOFF_LOG)/extract.log

# Abstract and netlist with supply pins, then the abstract read back
$(HANDOFF_LAYOUT) &: $(HANDOFF_DB) flow/handoff_views.tcl flow/handoff_check.tcl $(HANDOFF_SCRIPTS)
	rm -f $(HANDOFF_LAYOUT)
	mkdir -p $(HANDOFF_LOG)
	LAYOUT_DB=$(HANDOFF_DB) HANDOFF=$(HANDOFF) HANDOFF_LOG=$(HANDOFF_LOG) $(LAYOUT) flow/handoff_views.tcl \
	  > $(HANDOFF_LOG)/views.log 2>&1 || { tail -20 $(HANDOFF_LOG)/views.log; rm -f $(HANDOFF_LAYOUT); exit 1; }
	grep "^handoff:" $(HANDOFF_LOG)/views.log
	LEF_FILE=$(HANDOFF)/$(DESIGN_NAME).lef PORTS=$(HANDOFF_LOG)/ports.txt $(LAYOUT) flow/handoff_check.tcl \
	  > $(HANDOFF_LOG)/abstract_check.log 2>&1 \
	  || { grep -E "^(PASS|FAIL)|CHECK|Error" $(HANDOFF_LOG)/abstract_check.log; rm -f $(HANDOFF_LAYOUT); exit 1; }
	grep -E "^(PASS|FAIL)|CHECK" $(HANDOFF_LOG)/abstract_check.log

# One session per corner with only that corner loaded; with both loaded, the fast view takes the
# slow corner's minimum period. Each view is then read back in the static timer, and the fast
# one must be faster than the slow one at every output.
$(HANDOFF)/$(DESIGN_NAME)_fast.lib: $(HANDOFF)/$(DESIGN_NAME)_slow.lib

$(HANDOFF)/$(DESIGN_NAME)_%.lib: $(HANDOFF)/$(DESIGN_NAME)_%.spef $(HANDOFF)/$(DESIGN_NAME)_func_views_%.sdc $(HANDOFF_DB) \
	  flow/handoff_timing.tcl flow/handoff_liberty.tcl $(HANDOFF_SCRIPTS)
	rm -f $@
	CORNER=$* LAYOUT_DB=$(HANDOFF_DB) SPEF_FILE=$< SDC_FILE=$(HANDOFF)/$(DESIGN_NAME)_func_views_$*.sdc OUTPUT=$@ $(LAYOUT) flow/handoff_timing.tcl \
	  > $(HANDOFF_LOG)/timing_$*.log 2>&1 || { tail -20 $(HANDOFF_LOG)/timing_$*.log; rm -f $@; exit 1; }
	grep "^handoff:" $(HANDOFF_LOG)/timing_$*.log
	CORE_PERIOD=$$(awk '$$1 == "create_clock" && $$3 == "clk" && $$4 == "-period" {print $$5}' \
	  $(HANDOFF)/$(DESIGN_NAME)_func_views_$*.sdc) \
	CORNER=$* LIBERTY=$@ PORTS=$(HANDOFF_LOG)/ports.txt WRAPPER=$(HANDOFF_LOG)/view_top_$*.v \
	  FIGURES=$(HANDOFF_LOG)/liberty_$*.txt $(if $(filter fast,$*),REFERENCE=$(HANDOFF_LOG)/liberty_slow.txt) \
	  sta -no_splash -exit flow/handoff_liberty.tcl > $(HANDOFF_LOG)/liberty_$*.log 2>&1 \
	  || { cat $(HANDOFF_LOG)/liberty_$*.log; echo "FAIL handoff: the $* view was not read back"; rm -f $@; exit 1; }
	cat $(HANDOFF_LOG)/liberty_$*.log

# The manifest names the RTL commit that synthesis read, from its run record. An ECO's RTL is in
# no commit, so its manifest names the repository's commit and the ECO's patches, and checks the
# run record against the patched copy.
ifeq ($(HANDOFF_RELEASE),1.1)
$(HANDOFF)/MANIFEST.rst: $(HANDOFF_FILES) flow/handoff_manifest.py
	$(call gates_rtl_inputs,$(HANDOFF_SYNTH)/run.json) > $(HANDOFF_LOG)/rtl_inputs.txt
	python3 flow/handoff_manifest.py $(HANDOFF) $(HANDOFF_DB) $(HANDOFF_LOG)/rtl_inputs.txt > $@.part || { rm -f $@.part; exit 1; }
	mv $@.part $@
	@echo "handoff: $(words $(HANDOFF_FILES)) files listed in $@"
else
$(HANDOFF)/MANIFEST.rst: $(HANDOFF_FILES) $(HANDOFF_SYNTH)/run.json $(HANDOFF_PATCHES) scripts/handoff_eco_manifest.py \
	  flow/handoff_manifest.py
	python3 scripts/handoff_eco_manifest.py --release $(HANDOFF_RELEASE) --run-record $(HANDOFF_SYNTH)/run.json \
	  --source $(HANDOFF_SOURCE) $(HANDOFF) $(HANDOFF_DB) $(HANDOFF_PATCHES) > $@.part || { rm -f $@.part; exit 1; }
	mv $@.part $@
	@echo "handoff: $(words $(HANDOFF_FILES)) files listed in $@"
	@head -n 5 $@
endif

# The standalone SDCs in the plain static timer, against sign-off's worst slacks of the same layout
handoff-sdc-check: $(HANDOFF_SDC) $(HANDOFF)/$(DESIGN_NAME).v $(HANDOFF_SPEF) flow/handoff_sdc_check.py flow/handoff_sdc_check.tcl
	mkdir -p $(HANDOFF_LOG)
	cat $(HANDOFF_LOG)/diodes.txt
	python3 flow/handoff_sdc_check.py $(SIGNOFF_REPORT) $(HANDOFF_DEF) $(HANDOFF) $(HANDOFF_LOG) $(HANDOFF_SDC_PREFIX) \
	  | tee $(HANDOFF_LOG)/sdc_check.txt
