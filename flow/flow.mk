# Layout stages through global placement, and the floorplan check

.PHONY: floorplan place check-floorplan check-pins

OPENROAD ?= openroad

layout_library := flow/lib/common.tcl flow/lib/design.tcl
# A level's own settings, those of the level whose outline and pins it shares, and its release 1.2 abstract
block_file = flow/$(1)/$(2).tcl $(if $($(1).footprint),flow/$($(1).footprint)/$(2).tcl)
footprint_abstract = footprint/$(1).lef
footprint_sums := footprint/release_1.2.sha256
floorplan_scripts = $(layout_library) flow/lib/floorplan.tcl flow/lib/scan.tcl $(call block_file,$(1),setup) $(call block_file,$(1),floorplan) \
    $(call footprint_abstract,$(1))
place_scripts = $(layout_library) flow/lib/place.tcl flow/lib/slices.tcl flow/lib/spares.tcl $(call block_file,$(1),setup)
CONSTRAINTS ?= constraints
mode_constraints = $(CONSTRAINTS)/func.sdc $(CONSTRAINTS)/kit_$($(1).kit).tcl /opt/signoff/sdc.tcl

floorplan: $(foreach level,$(LEVEL),$(BUILD)/$(level)/floorplan/$(TOP).odb)
place: $(foreach level,$(LEVEL),$(BUILD)/$(level)/place/$(TOP).odb)
check-floorplan: $(addprefix check-floorplan-,$(LEVEL))
check-pins: $(addprefix check-pins-,$(LEVEL))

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
	@grep -h -e "^slices:" -e "^scan:" -e "^timing:" -e "^cells:" -e "^spares:" $(@D)/place.log
	LEVEL=$* STAGE_DIR=$(@D) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui flow/lib/picture.tcl \
	    > $(@D)/picture.log 2>&1 || echo "picture: not drawn, see $(@D)/picture.log"

# Floorplan and scan check of the placed design
check-floorplan-%: $(BUILD)/%/place/$(TOP).odb
	LEVEL=$* STAGE_DIR=$(BUILD)/$*/place FLOORPLAN_DIR=$(BUILD)/$*/floorplan \
	$(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl > $(BUILD)/$*/place/check_floorplan.log 2>&1; \
	status=$$?; grep -h -e "^PASS" -e "^FAIL" -e "passed," $(BUILD)/$*/place/check_floorplan.log; exit $$status

# Every pin of the placed design against the level's release 1.2 abstract: name, layer, rectangle and edge
# PINS_DEF puts another DEF in place of the placed one.
PINS_DEF ?=
pins_log = $(if $(PINS_DEF),$(PINS_DEF).check_pins.log,$(BUILD)/$(1)/place/check_pins.log)

check-pins-%: $$(if $$(PINS_DEF),,$(BUILD)/%/place/$(TOP).odb)
	python3 scripts/check_footprint.py --level $* --sums $(footprint_sums) $(call footprint_abstract,$*) \
	    --def $(or $(PINS_DEF),$(BUILD)/$*/place/$(TOP).def) > $(call pins_log,$*); \
	status=$$?; grep -h -e "^FAIL" -e "^pins compared" -e "passed," $(call pins_log,$*); exit $$status

# Layout stages from scan stitching to the routed GDS

.PHONY: stitch cts route eco final gds layout check-layout

KLAYOUT ?= klayout

stitch_scripts = $(layout_library) flow/lib/chains.tcl flow/lib/stitch.tcl $(call block_file,$(1),setup)
cts_scripts = $(layout_library) flow/lib/cts.tcl $(call block_file,$(1),setup) $(call block_file,$(1),clock) $(call block_file,$(1),eco)
route_scripts = $(layout_library) flow/lib/route.tcl $(call block_file,$(1),setup) $(call block_file,$(1),clock) $(call block_file,$(1),eco)
eco_scripts = $(layout_library) flow/lib/chains.tcl flow/lib/eco.tcl $(call block_file,$(1),setup) $(call block_file,$(1),clock) \
    $(call block_file,$(1),eco)

stitch: $(foreach level,$(LEVEL),$(BUILD)/$(level)/stitch/$(TOP).odb)
cts: $(foreach level,$(LEVEL),$(BUILD)/$(level)/cts/$(TOP).odb)
route: $(foreach level,$(LEVEL),$(BUILD)/$(level)/route/$(TOP).odb)
eco: $(foreach level,$(LEVEL),$(BUILD)/$(level)/eco/$(TOP).odb)
final: $(foreach level,$(LEVEL),$(BUILD)/$(level)/final/$(TOP).def)
gds: $(foreach level,$(LEVEL),$(BUILD)/$(level)/final/$(TOP).gds)
layout: gds check-layout
check-layout: $(addprefix check-layout-,$(LEVEL))

# Stitch: scan chains by location, scan_en tree, legalization
$(BUILD)/%/stitch/inputs.sha1: $(BUILD)/%/place/$(TOP).odb FORCE
	$(call update_stamp,$(BUILD)/$*/place/inputs.sha1 $(call stitch_scripts,$*) $(call mode_constraints,$*),$(FLOW_HOME) $(PNR_FLAGS))

$(BUILD)/%/stitch/$(TOP).odb: $(BUILD)/%/stitch/inputs.sha1
	LEVEL=$* KIT=$($*.kit) STAGE_DIR=$(@D) PLACE_DB=$(BUILD)/$*/place/$(TOP).odb CONSTRAINTS_DIR=$(CONSTRAINTS) \
	$(PNR) $(PNR_FLAGS) flow/lib/stitch.tcl > $(@D)/stitch.log 2>&1 \
	    || { tail -n 30 $(@D)/stitch.log; exit 1; }
	@grep -h -e "^scan:" -e "^timing: clock" $(@D)/stitch.log

# Clock trees, then setup and hold repair on the propagated clocks
$(BUILD)/%/cts/inputs.sha1: $(BUILD)/%/stitch/$(TOP).odb FORCE
	$(call update_stamp,$(BUILD)/$*/stitch/inputs.sha1 $(call cts_scripts,$*) $(call mode_constraints,$*),$(FLOW_HOME) $(PNR_FLAGS))

$(BUILD)/%/cts/$(TOP).odb: $(BUILD)/%/cts/inputs.sha1
	LEVEL=$* KIT=$($*.kit) STAGE_DIR=$(@D) STITCH_DB=$(BUILD)/$*/stitch/$(TOP).odb CONSTRAINTS_DIR=$(CONSTRAINTS) \
	$(PNR) $(PNR_FLAGS) flow/lib/cts.tcl > $(@D)/cts.log 2>&1 \
	    || { tail -n 30 $(@D)/cts.log; exit 1; }
	@grep -h -e "CTS-0901" -e "^timing: clock" -e "^cells:" $(@D)/cts.log

# Global and detailed routing, antennas and fill
$(BUILD)/%/route/inputs.sha1: $(BUILD)/%/cts/$(TOP).odb FORCE
	$(call update_stamp,$(BUILD)/$*/cts/inputs.sha1 $(call route_scripts,$*) $(call mode_constraints,$*),$(FLOW_HOME) $(PNR_FLAGS))

$(BUILD)/%/route/$(TOP).odb: $(BUILD)/%/route/inputs.sha1
	LEVEL=$* KIT=$($*.kit) STAGE_DIR=$(@D) CTS_DB=$(BUILD)/$*/cts/$(TOP).odb CONSTRAINTS_DIR=$(CONSTRAINTS) \
	$(PNR) $(PNR_FLAGS) flow/lib/route.tcl > $(@D)/route.log 2>&1 \
	    || { tail -n 30 $(@D)/route.log; exit 1; }
	@grep -h -e "^route:" -e "^timing: clock" -e "^cells:" $(@D)/route.log

# ECO round on the routed database
$(BUILD)/%/eco/inputs.sha1: $(BUILD)/%/route/$(TOP).odb FORCE
	$(call update_stamp,$(BUILD)/$*/route/inputs.sha1 $(call eco_scripts,$*) $(call mode_constraints,$*),$(FLOW_HOME) $(PNR_FLAGS))

$(BUILD)/%/eco/$(TOP).odb: $(BUILD)/%/eco/inputs.sha1
	LEVEL=$* KIT=$($*.kit) STAGE_DIR=$(@D) ROUTE_DB=$(BUILD)/$*/route/$(TOP).odb CONSTRAINTS_DIR=$(CONSTRAINTS) \
	$(PNR) $(PNR_FLAGS) flow/lib/eco.tcl > $(@D)/eco.log 2>&1 \
	    || { tail -n 30 $(@D)/eco.log; exit 1; }
	@grep -h -e "^eco:" -e "^route:" -e "^timing: clock" $(@D)/eco.log

# Final views: the last stage's database, DEF, netlist and chains, a GDS and a picture
$(BUILD)/%/final/$(TOP).def: $(BUILD)/%/eco/$(TOP).odb
	mkdir -p $(@D)
	cp $(BUILD)/$*/eco/$(TOP).odb $(BUILD)/$*/eco/$(TOP).v $(BUILD)/$*/eco/chains.tsv $(@D)/
	cp $(BUILD)/$*/eco/$(TOP).def $@.new && mv $@.new $@
	LEVEL=$* STAGE_DIR=$(@D) PICTURE_WIDTH=800 PICTURE_ROUTED=1 QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui flow/lib/picture.tcl \
	    > $(@D)/picture.log 2>&1 || echo "picture: not drawn, see $(@D)/picture.log"

$(BUILD)/%/final/$(TOP).gds: $(BUILD)/%/final/$(TOP).def flow/lib/gds.py
	$(KLAYOUT) -zz -r flow/lib/gds.py -rd def_file=$< -rd out=$@.new -rd technology_file=$($($*.kit).lyt) \
	    -rd lefs='$($($*.kit).lefs)' -rd cells='$($($*.kit).gds)' > $(@D)/gds.log 2>&1 \
	    || { tail -n 30 $(@D)/gds.log; exit 1; }
	mv $@.new $@
	@grep -h "^gds:" $(@D)/gds.log

asap7.gds := $(foreach vt,L R SL,$(asap7.platform)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
asap7.lyt := $(asap7.platform)/KLayout/asap7.lyt
ihp.gds := $(ihp.platform)/gds/sg13g2_stdcell.gds
ihp.lyt := $(ihp.platform)/sg13g2.lyt

# Floorplan and scan check of the routed design, stitched chains and slices included
check-layout-%: $(BUILD)/%/final/$(TOP).def
	LEVEL=$* STAGE_DIR=$(BUILD)/$*/final FLOORPLAN_DIR=$(BUILD)/$*/floorplan PLACE_DIR=$(BUILD)/$*/place \
	STITCH_DIR=$(BUILD)/$*/stitch \
	$(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl > $(BUILD)/$*/final/check_floorplan.log 2>&1; \
	status=$$?; grep -h -e "^PASS" -e "^FAIL" -e "passed," $(BUILD)/$*/final/check_floorplan.log; exit $$status
