# Layout stages through global placement, and the floorplan check

.PHONY: floorplan place check-floorplan

OPENROAD ?= openroad

layout_library := flow/lib/common.tcl flow/lib/design.tcl
floorplan_scripts = $(layout_library) flow/lib/floorplan.tcl flow/lib/scan.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl
place_scripts = $(layout_library) flow/lib/place.tcl flow/lib/slices.tcl flow/$(1)/setup.tcl
CONSTRAINTS ?= constraints
mode_constraints = $(CONSTRAINTS)/func.sdc $(CONSTRAINTS)/kit_$($(1).kit).tcl /opt/signoff/sdc.tcl

floorplan: $(foreach level,$(LEVEL),$(BUILD)/$(level)/floorplan/$(TOP).odb)
place: $(foreach level,$(LEVEL),$(BUILD)/$(level)/place/$(TOP).odb)
check-floorplan: $(addprefix check-floorplan-,$(LEVEL))

# Floorplan: scan flops, L outline, taps, grid and pins
$(BUILD)/%/floorplan/inputs.sha1: $(BUILD)/%/synth/$(TOP).v FORCE
	$(call update_stamp,$< $(call floorplan_scripts,$*),$(FLOW_HOME) $(PNR_FLAGS))

$(BUILD)/%/floorplan/$(TOP).odb: $(BUILD)/%/floorplan/inputs.sha1
	LEVEL=$* KIT=$($*.kit) STAGE_DIR=$(@D) NETLIST=$(BUILD)/$*/synth/$(TOP).v \
	$(PNR) $(PNR_FLAGS) flow/lib/floorplan.tcl > $(@D)/floorplan.log 2>&1 \
	    || { tail -n 30 $(@D)/floorplan.log; exit 1; }
	@grep -h -e "^outline:" -e "^scan:" $(@D)/floorplan.log

# Placement: accumulator slices, timing-driven global placement, repair and legalization
$(BUILD)/%/place/inputs.sha1: $(BUILD)/%/floorplan/$(TOP).odb FORCE
	$(call update_stamp,$(BUILD)/$*/floorplan/inputs.sha1 $(call place_scripts,$*) $(call mode_constraints,$*),$(FLOW_HOME) $(PNR_FLAGS))

$(BUILD)/%/place/$(TOP).odb: $(BUILD)/%/place/inputs.sha1
	LEVEL=$* KIT=$($*.kit) STAGE_DIR=$(@D) FLOORPLAN_DB=$(BUILD)/$*/floorplan/$(TOP).odb CONSTRAINTS_DIR=$(CONSTRAINTS) \
	$(PNR) $(PNR_FLAGS) flow/lib/place.tcl > $(@D)/place.log 2>&1 \
	    || { tail -n 30 $(@D)/place.log; exit 1; }
	@grep -h -e "^slices:" -e "^scan:" -e "^timing:" -e "^cells:" $(@D)/place.log
	LEVEL=$* STAGE_DIR=$(@D) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui flow/lib/picture.tcl \
	    > $(@D)/picture.log 2>&1 || echo "picture: not drawn, see $(@D)/picture.log"

# Floorplan and scan check of the placed design
check-floorplan-%: $(BUILD)/%/place/$(TOP).odb
	LEVEL=$* STAGE_DIR=$(BUILD)/$*/place FLOORPLAN_DIR=$(BUILD)/$*/floorplan \
	$(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl > $(BUILD)/$*/place/check_floorplan.log 2>&1; \
	status=$$?; grep -h -e "^PASS" -e "^FAIL" -e "passed," $(BUILD)/$*/place/check_floorplan.log; exit $$status
