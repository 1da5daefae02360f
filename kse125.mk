# The 125 MHz grade (release 1.3): the function of release 1.2, from the patched copy that
# eco1-source writes, synthesized and laid out anew at 8.0 ns in 1.2's slot. Included from the
# root Makefile. Every target of the root Makefile runs on the grade as kse125-TARGET, in the
# patched copy with GRADE=125 and a build folder of its own (build/kse125/build):
#
#   make kse125-gds          synthesis, layout and closing repairs to GDS
#   make kse125-route        the routed layout's own rules, as make route for the block
#   make slot-check          the grade's hand-off LEF against 1.2's
#
# flow/slot_outline.txt holds 1.2's die and signal pins; make slot-outline writes it anew from 1.2's
# final layout.

KSE125 := $(BUILD)/kse125
KSE125_BUILD := $(KSE125)/build
KSE125_MAKE = $(MAKE) --no-print-directory -C $(ECO1_SRC) BUILD=$(abspath $(KSE125_BUILD)) NUM_CORES=$(NUM_CORES) GRADE=125

.PHONY: slot-outline kse125-design kse125-picture

# Picture of the grade's final layout (doc/layout_kse125.png), from the layout that the grade's
# build left; make kse125-eco builds it.
kse125-picture:
	@test -f $(KSE125_BUILD)/ihp/eco/$(DESIGN_NAME).def || { echo "FAIL kse125-picture: no final layout (make kse125-eco)"; exit 1; }
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -rd def=$(KSE125_BUILD)/ihp/eco/$(DESIGN_NAME).def \
	  -rd 'lefs=$(subst $(PLATFORM_DIR),$(KSE125_BUILD)/platform/ihp-sg13g2,$(IHP_LEFS))' \
	  -rd image=doc/layout_kse125.png -r scripts/layout_image.py

# The grade's design description, for sign-off
kse125-design: $(KSE125)/design.json

$(KSE125)/design.json: $(ECO1)/design.json scripts/grade_design.py
	mkdir -p $(KSE125_BUILD)
	python3 scripts/grade_design.py $(ECO1)/design.json 8.0 constraints/kse125_func.sdc > $@.part
	mv $@.part $@

slot-outline: $(ECO1_FINAL)/$(DESIGN_NAME).odb
	python3 scripts/slot_outline.py $(ECO1_FINAL)/$(DESIGN_NAME).def flow/slot_outline.txt

kse125-%: $(KSE125)/design.json
	$(KSE125_MAKE) $*

# The grade's hand-off LEF against 1.2's: outline, pins, supply pins and the keep-out's
# obstructions. slot-check-fault moves one pin of the grade's LEF by 0.48 um in a scratch copy and
# must see the check fail.
.PHONY: slot-check slot-check-fault
SLOT_LEFS := $(BUILD)/handoff/$(DESIGN_NAME).lef $(BUILD)/handoff-1.3/$(DESIGN_NAME).lef

slot-check:
	$(MAKE) --no-print-directory $(BUILD)/handoff/$(DESIGN_NAME).lef HANDOFF_RELEASE=1.2
	$(MAKE) --no-print-directory $(BUILD)/handoff-1.3/$(DESIGN_NAME).lef HANDOFF_RELEASE=1.3
	python3 scripts/slot_check.py $(SLOT_LEFS)

slot-check-fault: slot-check
	mkdir -p $(KSE125)/slot
	python3 scripts/slot_move_pin.py $(word 2,$(SLOT_LEFS)) m_axis_tvalid 0.48 > $(KSE125)/slot/moved.lef
	if python3 scripts/slot_check.py $(word 1,$(SLOT_LEFS)) $(KSE125)/slot/moved.lef; then \
	  echo "FAIL slot-check-fault: a moved pin passed"; exit 1; \
	else echo "PASS slot-check-fault: the moved pin fails the check"; fi
