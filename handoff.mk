# Hand-off views of the final layout for chip integration, all in build/handoff/ (make handoff).
# Included from the root Makefile after the layout stages.

HANDOFF := $(BUILD)/handoff
HANDOFF_LOG := $(HANDOFF)/log
FINAL_DB := $(IHP)/eco/$(DESIGN_NAME).odb
HANDOFF_CORNERS := slow fast
HANDOFF_MODES := func shift
HANDOFF_VIEWS_SDC := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN_NAME)_func_views_$(corner).sdc)
HANDOFF_LAYOUT := $(HANDOFF)/$(DESIGN_NAME).lef $(HANDOFF)/$(DESIGN_NAME)_pg.v
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN_NAME)_$(corner).spef)
HANDOFF_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN_NAME)_$(corner).lib)
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN_NAME)_$(mode)_$(corner).sdc))
# The standalone SDCs are resolved in OpenROAD from the DEF, as sign-off reads the layout.
SDC_RESOLVER ?= openroad -no_splash -no_init -threads 1 -exit
SIGNOFF_REPORT ?= $(BUILD)/signoff/full/report.json
HANDOFF_FILES := $(HANDOFF)/$(DESIGN_NAME).gds $(HANDOFF)/$(DESIGN_NAME).v $(HANDOFF_LAYOUT) $(HANDOFF_SPEF) \
	$(HANDOFF_LIBERTY) $(HANDOFF_SDC) $(HANDOFF_VIEWS_SDC)
HANDOFF_SCRIPTS := flow/settings.tcl flow/libraries.tcl

.PHONY: handoff handoff-files handoff-sdc-check
handoff: handoff-files handoff-sdc-check
handoff-files: $(HANDOFF)/MANIFEST.rst

$(HANDOFF)/$(DESIGN_NAME).gds: $(IHP)/gds/$(DESIGN_NAME).gds
	mkdir -p $(@D)
	cp $< $@

# The netlist that the equivalence check proves
$(HANDOFF)/$(DESIGN_NAME).v: $(FINAL_DB)
	mkdir -p $(@D)
	cp $(IHP)/eco/$(DESIGN_NAME).v $@

# Standalone constraints, one session for each mode and corner. The port delays that count from the
# mean clock arrival at the registers become plain numbers of this layout, so a timer without
# sign-off's helper reads them.
define handoff_sdc
$(HANDOFF)/$(DESIGN_NAME)_$(1)_$(2).sdc: constraints/$(DESIGN_NAME)_$(1).sdc $(HANDOFF)/$(DESIGN_NAME)_$(2).spef $(FINAL_DB) \
	  flow/handoff_sdc.tcl $(HANDOFF_SCRIPTS)
	rm -f $$@
	mkdir -p $(HANDOFF_LOG)
	CORNER=$(2) DEF_FILE=$(IHP)/eco/$(DESIGN_NAME).def SPEF_FILE=$(HANDOFF)/$(DESIGN_NAME)_$(2).spef SDC_FILE=$$< OUTPUT=$$@ \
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
$(HANDOFF_SPEF) &: $(FINAL_DB) flow/extract.tcl flow/settings.tcl
	rm -f $(HANDOFF_SPEF)
	mkdir -p $(HANDOFF_LOG)
	EXTRACT_DEF=$(IHP)/eco/$(DESIGN_NAME).def EXTRACT_OUT=$(HANDOFF) $(EXTRACTOR) flow/extract.tcl \
	  > $(HANDOFF_LOG)/extract.log 2>&1 || { tail -20 $(HANDOFF_LOG)/extract.log; rm -f $(HANDOFF_SPEF); exit 1; }
	grep "^extract:" $(HANDOFF_LOG)/extract.log

# Abstract and netlist with supply pins, then the abstract read back
$(HANDOFF_LAYOUT) &: $(FINAL_DB) flow/handoff_views.tcl flow/handoff_check.tcl $(HANDOFF_SCRIPTS)
	rm -f $(HANDOFF_LAYOUT)
	mkdir -p $(HANDOFF_LOG)
	LAYOUT_DB=$(FINAL_DB) HANDOFF=$(HANDOFF) HANDOFF_LOG=$(HANDOFF_LOG) $(LAYOUT) flow/handoff_views.tcl \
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

$(HANDOFF)/$(DESIGN_NAME)_%.lib: $(HANDOFF)/$(DESIGN_NAME)_%.spef $(HANDOFF)/$(DESIGN_NAME)_func_views_%.sdc $(FINAL_DB) \
	  flow/handoff_timing.tcl flow/handoff_liberty.tcl $(HANDOFF_SCRIPTS)
	rm -f $@
	CORNER=$* LAYOUT_DB=$(FINAL_DB) SPEF_FILE=$< SDC_FILE=$(HANDOFF)/$(DESIGN_NAME)_func_views_$*.sdc OUTPUT=$@ $(LAYOUT) flow/handoff_timing.tcl \
	  > $(HANDOFF_LOG)/timing_$*.log 2>&1 || { tail -20 $(HANDOFF_LOG)/timing_$*.log; rm -f $@; exit 1; }
	grep "^handoff:" $(HANDOFF_LOG)/timing_$*.log
	CORNER=$* LIBERTY=$@ PORTS=$(HANDOFF_LOG)/ports.txt WRAPPER=$(HANDOFF_LOG)/view_top_$*.v \
	  FIGURES=$(HANDOFF_LOG)/liberty_$*.txt $(if $(filter fast,$*),REFERENCE=$(HANDOFF_LOG)/liberty_slow.txt) \
	  sta -no_splash -exit flow/handoff_liberty.tcl > $(HANDOFF_LOG)/liberty_$*.log 2>&1 \
	  || { cat $(HANDOFF_LOG)/liberty_$*.log; echo "FAIL handoff: the $* view was not read back"; rm -f $@; exit 1; }
	cat $(HANDOFF_LOG)/liberty_$*.log

# The manifest names the RTL commit that synthesis read, from its run record.
$(HANDOFF)/MANIFEST.rst: $(HANDOFF_FILES) flow/handoff_manifest.py
	$(call gates_rtl_inputs,$(IHP)/synth/run.json) > $(HANDOFF_LOG)/rtl_inputs.txt
	python3 flow/handoff_manifest.py $(HANDOFF) $(FINAL_DB) $(HANDOFF_LOG)/rtl_inputs.txt > $@.part || { rm -f $@.part; exit 1; }
	mv $@.part $@
	@echo "handoff: $(words $(HANDOFF_FILES)) files listed in $@"

# The standalone SDCs in the plain static timer, against sign-off's worst slacks of the same layout
handoff-sdc-check: $(HANDOFF_SDC) $(HANDOFF)/$(DESIGN_NAME).v $(HANDOFF_SPEF) flow/handoff_sdc_check.py flow/handoff_sdc_check.tcl
	mkdir -p $(HANDOFF_LOG)
	python3 flow/handoff_sdc_check.py $(SIGNOFF_REPORT) $(IHP)/eco/$(DESIGN_NAME).def $(HANDOFF) $(HANDOFF_LOG) \
	  | tee $(HANDOFF_LOG)/sdc_check.txt
