# kse on IHP SG13G2, with a synthesized sky130 reference; everything is built under build/

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

DESIGN_NAME := kse
NUM_CORES ?= 4
RTL_LIST ?= rtl/files.f
BUILD := build
PLATFORM_DIR := $(BUILD)/platform/ihp-sg13g2
IHP := $(BUILD)/ihp
SKY130 := $(BUILD)/sky130
SKY130_REF := $(PDK_ROOT)/sky130A/libs.ref

# A grade of the block (make GRADE=125, in the patched copy that kse125.mk drives) takes its own
# constraints, the layout settings that differ from the block's, and the outline and pins of the
# slot that it fills. Without GRADE the block is built as released.
GRADE ?=
SDC_PREFIX := constraints/kse$(GRADE)
FUNC_SDC := $(SDC_PREFIX)_func.sdc
SHIFT_SDC := $(SDC_PREFIX)_shift.sdc
ifneq ($(GRADE),)
export GRADE_SETTINGS := flow/kse$(GRADE)_settings.tcl
export SLOT_OUTLINE := flow/slot_outline.txt
endif

include tools/tools.mk

export DESIGN_NAME NUM_CORES PLATFORM_DIR
# Parasitics are extracted in OpenROAD, as at sign-off (flow/extract.tcl says why).
export EXTRACTOR ?= openroad -no_splash -no_init -threads 1 -exit
export SDC_HELPERS := /opt/signoff

RTL_FILES = $(shell cat $(RTL_LIST))
IHP_KIT_FILES = $(shell cat rtl/kit/ihp.f)
SKY130_KIT_FILES = $(shell cat rtl/kit/sky130.f)

IHP_MACROS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
IHP_SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach m,$(IHP_MACROS),$(PLATFORM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
IHP_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(IHP_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)

# $(call key,FILE,INPUTS,SETTINGS) rewrites FILE only when the content of INPUTS or SETTINGS changes,
# so that make redoes a stage on content, never on dates.
define key
	@mkdir -p $(dir $(1))
	@{ echo '$(3)'; cat $(2) | sha256sum; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs of $(1) changed"; fi
endef

.PHONY: all synth synth-sky130 floorplan place cts routed route route-faults eco gds platform check-floorplan check-layout check-clocks equiv power-sources picture FORCE
all: place

# Technology set-up
platform: $(PLATFORM_DIR)/cells.tcl

$(BUILD)/keys/platform: FORCE
	$(call key,$@,flow/platform.tcl,$(FLOW_HOME) $(PDK_ROOT))

$(PLATFORM_DIR)/cells.tcl: $(BUILD)/keys/platform
	tclsh flow/platform.tcl $(PLATFORM_DIR)

# IHP synthesis
synth: $(IHP)/synth/$(DESIGN_NAME).v

$(BUILD)/keys/synth: FORCE $(BUILD)/keys/platform
	$(call key,$@,$(RTL_LIST) rtl/kit/ihp.f $(RTL_FILES) $(IHP_KIT_FILES) tools/synth.tcl $(FUNC_SDC) $(BUILD)/keys/platform,$(SYNTHESIS_VERSION)$(if $(SYNTH_EFFORT), effort $(SYNTH_EFFORT)))

$(IHP)/synth/$(DESIGN_NAME).v: export SYNTH_DIR = $(IHP)/synth
$(IHP)/synth/$(DESIGN_NAME).v: export FILE_LISTS = $(RTL_LIST) rtl/kit/ihp.f
$(IHP)/synth/$(DESIGN_NAME).v: export LIB_FILES = $(IHP_SLOW_LIBS)
$(IHP)/synth/$(DESIGN_NAME).v: export LEF_FILES = $(IHP_LEFS)
$(IHP)/synth/$(DESIGN_NAME).v: export SDC_FILE = $(FUNC_SDC)
$(IHP)/synth/$(DESIGN_NAME).v: export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_dlygate4sd* sg13g2_antennanp
$(IHP)/synth/$(DESIGN_NAME).v: export CLOCK_GATE_CELL = sg13g2_slgcp_1
$(IHP)/synth/$(DESIGN_NAME).v: export KEEP_MODULES = kse_lane
$(IHP)/synth/$(DESIGN_NAME).v: export TIE_HIGH = sg13g2_tiehi L_HI
$(IHP)/synth/$(DESIGN_NAME).v: export TIE_LOW = sg13g2_tielo L_LO
$(IHP)/synth/$(DESIGN_NAME).v: $(BUILD)/keys/synth $(PLATFORM_DIR)/cells.tcl
	rm -rf $(IHP)/synth
	mkdir -p $(IHP)/synth
	$(SYNTHESIZE) > $(IHP)/synth/synth.log 2>&1 || { tail -20 $(IHP)/synth/synth.log; exit 1; }
	grep -E "FLOW-040|Chip area" $(IHP)/synth/synth.log

# sky130 reference synthesis
synth-sky130: $(SKY130)/synth/$(DESIGN_NAME).v

$(BUILD)/keys/synth-sky130: FORCE
	$(call key,$@,$(RTL_LIST) rtl/kit/sky130.f $(RTL_FILES) $(SKY130_KIT_FILES) tools/synth.tcl $(FUNC_SDC),$(SYNTHESIS_VERSION) $(PDK_ROOT)$(if $(SYNTH_EFFORT), effort $(SYNTH_EFFORT)))

$(SKY130)/synth/$(DESIGN_NAME).v: export SYNTH_DIR = $(SKY130)/synth
$(SKY130)/synth/$(DESIGN_NAME).v: export FILE_LISTS = $(RTL_LIST) rtl/kit/sky130.f
$(SKY130)/synth/$(DESIGN_NAME).v: export LIB_FILES = $(SKY130_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SKY130_REF)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
$(SKY130)/synth/$(DESIGN_NAME).v: export LEF_FILES = $(SKY130_REF)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef $(SKY130_REF)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(SKY130_REF)/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
$(SKY130)/synth/$(DESIGN_NAME).v: export SDC_FILE = $(FUNC_SDC)
$(SKY130)/synth/$(DESIGN_NAME).v: export PORT_DRIVER = sky130_fd_sc_hd__buf_2
$(SKY130)/synth/$(DESIGN_NAME).v: export DONT_USE_CELLS = sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
$(SKY130)/synth/$(DESIGN_NAME).v: export CLOCK_GATE_CELL = sky130_fd_sc_hd__sdlclkp_1
$(SKY130)/synth/$(DESIGN_NAME).v: export KEEP_MODULES = kse_lane
$(SKY130)/synth/$(DESIGN_NAME).v: export TIE_HIGH = sky130_fd_sc_hd__conb_1 HI
$(SKY130)/synth/$(DESIGN_NAME).v: export TIE_LOW = sky130_fd_sc_hd__conb_1 LO
$(SKY130)/synth/$(DESIGN_NAME).v: $(BUILD)/keys/synth-sky130
	rm -rf $(SKY130)/synth
	mkdir -p $(SKY130)/synth
	$(SYNTHESIZE) > $(SKY130)/synth/synth.log 2>&1 || { tail -20 $(SKY130)/synth/synth.log; exit 1; }
	grep -E "FLOW-040|Chip area" $(SKY130)/synth/synth.log

# IHP layout
floorplan: $(IHP)/floorplan/$(DESIGN_NAME).odb
place: $(IHP)/place/$(DESIGN_NAME).odb

FLOOR_SCRIPTS := flow/settings.tcl flow/libraries.tcl flow/corner_rc.tcl flow/scan.tcl flow/floorplan.tcl flow/pdn.tcl $(LAYOUT_HOOK) \
	$(GRADE_SETTINGS) $(SLOT_OUTLINE)
PLACE_SCRIPTS := flow/settings.tcl flow/libraries.tcl flow/corner_rc.tcl flow/scan.tcl flow/place.tcl flow/reset_tree.tcl flow/report_paths.tcl $(LAYOUT_HOOK) \
	$(GRADE_SETTINGS)

$(BUILD)/keys/floorplan: FORCE $(BUILD)/keys/synth
	$(call key,$@,$(BUILD)/keys/synth $(FLOOR_SCRIPTS) $(FUNC_SDC),$(LAYOUT_VERSION))

$(BUILD)/keys/place: FORCE $(BUILD)/keys/floorplan
	$(call key,$@,$(BUILD)/keys/floorplan $(PLACE_SCRIPTS) $(FUNC_SDC),$(LAYOUT_VERSION))

$(IHP)/floorplan/$(DESIGN_NAME).odb: export NETLIST = $(IHP)/synth/$(DESIGN_NAME).v
$(IHP)/floorplan/$(DESIGN_NAME).odb: export SDC_FILE = $(FUNC_SDC)
$(IHP)/floorplan/$(DESIGN_NAME).odb: export RESULTS = $(IHP)/floorplan
$(IHP)/floorplan/$(DESIGN_NAME).odb: $(BUILD)/keys/floorplan $(IHP)/synth/$(DESIGN_NAME).v
	rm -rf $(IHP)/floorplan
	mkdir -p $(IHP)/floorplan
	$(LAYOUT) flow/floorplan.tcl > $(IHP)/floorplan/floorplan.log 2>&1 || { tail -30 $(IHP)/floorplan/floorplan.log; exit 1; }
	grep "^floorplan:\\|^scan:" $(IHP)/floorplan/floorplan.log

$(IHP)/place/$(DESIGN_NAME).odb: export FLOORPLAN = $(IHP)/floorplan/$(DESIGN_NAME).odb
$(IHP)/place/$(DESIGN_NAME).odb: export SDC_FILE = $(FUNC_SDC)
$(IHP)/place/$(DESIGN_NAME).odb: export RESULTS = $(IHP)/place
$(IHP)/place/$(DESIGN_NAME).odb: $(BUILD)/keys/place $(IHP)/floorplan/$(DESIGN_NAME).odb
	rm -rf $(IHP)/place
	mkdir -p $(IHP)/place
	$(LAYOUT) flow/place.tcl > $(IHP)/place/place.log 2>&1 || { tail -30 $(IHP)/place/place.log; exit 1; }
	grep -m 12 "^place:" $(IHP)/place/place.log

check-floorplan: $(IHP)/place/$(DESIGN_NAME).odb
	LAYOUT_STAGE=place DEF_FILE=$(IHP)/place/$(DESIGN_NAME).def $(LAYOUT) scripts/check_floorplan.tcl > $(IHP)/place/check_floorplan.log 2>&1 || { grep -E "^(PASS|FAIL)|CHECK|Error" $(IHP)/place/check_floorplan.log; exit 1; }
	grep -E "^(PASS|FAIL)|CHECK" $(IHP)/place/check_floorplan.log

# Clock tree, routing and the closing repairs
cts: $(IHP)/cts/$(DESIGN_NAME).odb
routed: $(IHP)/route/$(DESIGN_NAME).odb
eco: $(IHP)/eco/$(DESIGN_NAME).odb

CTS_SCRIPTS := flow/settings.tcl flow/libraries.tcl flow/corner_rc.tcl flow/cts.tcl flow/port_buffers.tcl flow/sram_clock.tcl flow/scan_hold.tcl flow/report_paths.tcl $(LAYOUT_HOOK) \
	$(GRADE_SETTINGS)
ROUTE_SCRIPTS := flow/settings.tcl flow/libraries.tcl flow/corner_rc.tcl flow/route.tcl $(LAYOUT_HOOK) $(GRADE_SETTINGS)
ECO_SCRIPTS := flow/settings.tcl flow/libraries.tcl flow/corner_rc.tcl flow/signoff_rc.tcl flow/extract.tcl flow/eco_clock.tcl \
	flow/eco.tcl flow/port_buffers.tcl flow/eco_report.tcl flow/sram_clock.tcl flow/report_paths.tcl $(LAYOUT_HOOK) $(GRADE_SETTINGS)
LAYOUT_CONSTRAINTS := $(FUNC_SDC) $(SHIFT_SDC)

$(BUILD)/keys/cts: FORCE $(BUILD)/keys/place
	$(call key,$@,$(BUILD)/keys/place $(CTS_SCRIPTS) $(LAYOUT_CONSTRAINTS),$(LAYOUT_VERSION) $(CLOCK_TREE_OPTIONS))

$(BUILD)/keys/route: FORCE $(BUILD)/keys/cts
	$(call key,$@,$(BUILD)/keys/cts $(ROUTE_SCRIPTS) $(LAYOUT_CONSTRAINTS),$(LAYOUT_VERSION))

$(BUILD)/keys/eco: FORCE $(BUILD)/keys/route
	$(call key,$@,$(BUILD)/keys/route $(ECO_SCRIPTS) $(LAYOUT_CONSTRAINTS),$(LAYOUT_VERSION) $(EXTRACTOR))

$(IHP)/cts/$(DESIGN_NAME).odb: export PLACEMENT = $(IHP)/place/$(DESIGN_NAME).odb
$(IHP)/cts/$(DESIGN_NAME).odb: export SDC_FILE = $(FUNC_SDC)
$(IHP)/cts/$(DESIGN_NAME).odb: export SHIFT_SDC_FILE = $(SHIFT_SDC)
$(IHP)/cts/$(DESIGN_NAME).odb: export RESULTS = $(IHP)/cts
$(IHP)/cts/$(DESIGN_NAME).odb: $(BUILD)/keys/cts $(IHP)/place/$(DESIGN_NAME).odb
	rm -rf $(IHP)/cts
	mkdir -p $(IHP)/cts
	$(LAYOUT) flow/cts.tcl > $(IHP)/cts/cts.log 2>&1 || { tail -30 $(IHP)/cts/cts.log; exit 1; }
	$(LAYOUT) flow/scan_hold.tcl > $(IHP)/cts/scan_hold.log 2>&1 || { tail -30 $(IHP)/cts/scan_hold.log; exit 1; }
	grep -m 24 "^cts:" $(IHP)/cts/cts.log
	grep "^scan hold:" $(IHP)/cts/scan_hold.log

$(IHP)/route/$(DESIGN_NAME).odb: export CLOCK_TREE = $(IHP)/cts/$(DESIGN_NAME).odb
$(IHP)/route/$(DESIGN_NAME).odb: export SDC_FILE = $(FUNC_SDC)
$(IHP)/route/$(DESIGN_NAME).odb: export RESULTS = $(IHP)/route
$(IHP)/route/$(DESIGN_NAME).odb: $(BUILD)/keys/route $(IHP)/cts/$(DESIGN_NAME).odb
	rm -rf $(IHP)/route
	mkdir -p $(IHP)/route
	$(LAYOUT) flow/route.tcl > $(IHP)/route/route.log 2>&1 || { tail -30 $(IHP)/route/route.log; exit 1; }
	grep "^route:" $(IHP)/route/route.log

$(IHP)/eco/$(DESIGN_NAME).odb: export ROUTED = $(IHP)/route/$(DESIGN_NAME).odb
$(IHP)/eco/$(DESIGN_NAME).odb: export SDC_FILE = $(FUNC_SDC)
$(IHP)/eco/$(DESIGN_NAME).odb: export SHIFT_SDC_FILE = $(SHIFT_SDC)
$(IHP)/eco/$(DESIGN_NAME).odb: export RESULTS = $(IHP)/eco
$(IHP)/eco/$(DESIGN_NAME).odb: $(BUILD)/keys/eco $(IHP)/route/$(DESIGN_NAME).odb
	rm -rf $(IHP)/eco
	mkdir -p $(IHP)/eco
	$(LAYOUT) flow/eco_clock.tcl > $(IHP)/eco/eco_clock.log 2>&1 || { tail -30 $(IHP)/eco/eco_clock.log; exit 1; }
	ECO_MODE=shift SDC_FILE=$(SHIFT_SDC) ECO_INPUT=$(IHP)/eco/$(DESIGN_NAME)_clock.odb ECO_OUTPUT=$(IHP)/eco/$(DESIGN_NAME)_shift.odb \
	  $(LAYOUT) flow/eco.tcl > $(IHP)/eco/eco_shift.log 2>&1 || { tail -30 $(IHP)/eco/eco_shift.log; exit 1; }
	ECO_MODE=func ECO_INPUT=$(IHP)/eco/$(DESIGN_NAME)_shift.odb ECO_OUTPUT=$(IHP)/eco/$(DESIGN_NAME).odb.part ECO_FINAL=1 \
	  $(LAYOUT) flow/eco.tcl > $(IHP)/eco/eco_func.log 2>&1 || { tail -30 $(IHP)/eco/eco_func.log; exit 1; }
	for mode in func shift; do \
	  ECO_MODE=$$mode SDC_FILE=$(SDC_PREFIX)_$$mode.sdc ECO_DB=$(IHP)/eco/$(DESIGN_NAME).odb.part \
	    $(LAYOUT) flow/eco_report.tcl > $(IHP)/eco/report_$$mode.log 2>&1 || { tail -30 $(IHP)/eco/report_$$mode.log; exit 1; }; \
	done
	mv $(IHP)/eco/$(DESIGN_NAME).odb.part $@
	grep -h "^eco: [^ ]" $(IHP)/eco/eco_clock.log $(IHP)/eco/eco_shift.log $(IHP)/eco/eco_func.log $(IHP)/eco/report_*.log

# The routed layout after its closing repairs, in each mode: no unrouted net, no violation left by
# the router, no more overflow left to detailed routing by global routing than signoff/pending lists
# for the configuration, and no negative slack at either corner unless signoff/pending lists it.
# SIGNOFF_NAME is the configuration's name in signoff/pending.
SIGNOFF_NAME ?= kse$(GRADE)

route: $(IHP)/eco/$(DESIGN_NAME).odb
	status=0; for mode in func shift; do \
	  CONFIG=$(SIGNOFF_NAME) MODE=$$mode SDC_FILE=$(SDC_PREFIX)_$$mode.sdc DEF_FILE=$(IHP)/eco/$(DESIGN_NAME).def \
	    SPEF_FOLDER=$(IHP)/eco/final DRC_REPORT=$(IHP)/eco/drc.rpt OVERFLOW=$(IHP)/route/overflow.txt \
	    $(LAYOUT) scripts/check_route.tcl > $(IHP)/eco/check_route_$$mode.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL)|CHECK|Error" $(IHP)/eco/check_route_$$mode.log; \
	done; exit $$status

# The route check on the bad inputs of tests/cases/route_check, on the same layout: each must fail
# it on its own rule (an overflow above the listed count, overflow in another configuration, and
# negative setup slack in shift mode)
ROUTE_FAULT_OTHER ?= $(if $(filter kse,$(SIGNOFF_NAME)),kse_eco1,kse)

route-faults: $(IHP)/eco/$(DESIGN_NAME).odb
	LAYOUT="$(LAYOUT)" CONFIG=$(SIGNOFF_NAME) OTHER_CONFIG=$(ROUTE_FAULT_OTHER) SDC_PREFIX=$(SDC_PREFIX) \
	  DEF_FILE=$(IHP)/eco/$(DESIGN_NAME).def SPEF_FOLDER=$(IHP)/eco/final DRC_REPORT=$(IHP)/eco/drc.rpt \
	  OVERFLOW=$(IHP)/route/overflow.txt LOG_DIR=$(IHP)/eco scripts/route_faults.sh

# Floorplan and scan rules on the final layout
check-layout: $(IHP)/eco/$(DESIGN_NAME).odb
	DEF_FILE=$(IHP)/eco/$(DESIGN_NAME).def $(LAYOUT) scripts/check_floorplan.tcl > $(IHP)/eco/check_floorplan.log 2>&1 || { grep -E "^(PASS|FAIL)|CHECK|Error" $(IHP)/eco/check_floorplan.log; exit 1; }
	grep -E "^(PASS|FAIL)|CHECK" $(IHP)/eco/check_floorplan.log

# SRAM clock offset, skew and insertion delay of the final layout, one corner per session
check-clocks: $(IHP)/eco/$(DESIGN_NAME).odb
	for corner in slow fast; do \
	  CORNER=$$corner DEF_FILE=$(IHP)/eco/$(DESIGN_NAME).def SPEF_FOLDER=$(IHP)/eco/final SDC_FILE=$(FUNC_SDC) $(LAYOUT) scripts/check_clocks.tcl > $(IHP)/eco/check_clocks_$$corner.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)|CHECK|Error" $(IHP)/eco/check_clocks_$$corner.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# GDS of the final layout, the cells' and macros' layouts merged in
gds: $(IHP)/gds/$(DESIGN_NAME).gds

$(IHP)/gds/$(DESIGN_NAME).gds: $(IHP)/eco/$(DESIGN_NAME).odb flow/gds.py
	rm -rf $(IHP)/gds
	mkdir -p $(IHP)/gds
	klayout -zz -rd routed=$(IHP)/eco/$(DESIGN_NAME).def -rd platform=$(PLATFORM_DIR) -rd top=$(DESIGN_NAME) \
	  -rd out=$@.part -r flow/gds.py > $(IHP)/gds/gds.log 2>&1 || { tail -20 $(IHP)/gds/gds.log; exit 1; }
	mv $@.part $@
	grep "^gds:" $(IHP)/gds/gds.log

# Floorplan picture of the final layout for the README
picture: $(IHP)/eco/$(DESIGN_NAME).odb
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -rd def=$(IHP)/eco/$(DESIGN_NAME).def -rd 'lefs=$(IHP_LEFS)' \
	  -rd image=doc/layout.png -r scripts/layout_image.py

# Feed points of the IR-drop analysis, from the final layout's supply pins
power-sources: $(IHP)/eco/$(DESIGN_NAME).odb
	DEF_FILE=$(IHP)/eco/$(DESIGN_NAME).def OUTPUT=signoff/kse.power.toml $(LAYOUT) scripts/power_sources.tcl

# Equivalence of the final netlist with the RTL
equiv: $(IHP)/eco/$(DESIGN_NAME).odb
	$(call EQUIVALENCE,$(IHP)/eco/$(DESIGN_NAME).v)

FORCE:

# Simulation targets of the units and the testbench
include $(wildcard tools/sim_*.mk)
include checks.mk
include handoff.mk
include eco.mk
include kse125.mk
include formal.mk
