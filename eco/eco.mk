# Release 1.3 ECO levels: a patched copy of the RTL and bench, and an ECO round on each frozen
# level's final database

ECO_LEVELS := gadwall_asap7_eco gadwall_ihp_eco gadwall_asap7_fast_eco
$(foreach level,$(ECO_LEVELS), \
    $(eval $(level).frozen := $(level:_eco=)) \
    $(eval $(level).kit := $($(level:_eco=).kit)) \
    $(eval $(level).grade := $($(level:_eco=).grade)) \
    $(eval $(level).design := eco/$(level)/design.json) \
    $(eval $(level).sources := $(BUILD)/eco/source/applied))
# The ASAP7 ECO levels keep the footprint that both ASAP7 grades share, and IHP its own.
gadwall_asap7_eco.footprint := gadwall_asap7
gadwall_asap7_fast_eco.footprint := gadwall_asap7
gadwall_ihp_eco.footprint := gadwall_ihp

# Patched sources
# The frozen rtl/ and tb/ are copied into the build folder and patched there. The ECO levels'
# design files name the copy.
eco_source := $(BUILD)/eco/source
eco_patches := eco/rtl.patch eco/tb.patch

.PHONY: eco-sources
eco-sources: $(eco_source)/applied

$(eco_source)/inputs.sha1: FORCE
	$(call update_stamp,$(sort $(wildcard rtl/*.sv rtl/kit/*/*.sv tb/*.sv)) $(eco_patches),)

$(eco_source)/applied: $(eco_source)/inputs.sha1
	rm -rf $(eco_source)/rtl $(eco_source)/tb
	cp -r rtl tb $(eco_source)/
	for patch in $(eco_patches); do patch -d $(eco_source) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# ECO round on the frozen level's final database
eco_round_scripts = eco/round.tcl eco/netlist.tcl eco/spares.tcl eco/$(1)_eco/patch.tcl $(layout_library) \
    flow/lib/chains.tcl $(call block_file,$(1),setup) $(call block_file,$(1),clock) $(call block_file,$(1),eco)

# The round starts only from the signed-off release 1.2 layout, whose DEF's SHA-256 each ECO
# level keeps in start.sha256.
$(BUILD)/%_eco/round/inputs.sha1: $(BUILD)/%/final/$(TOP).def FORCE
	@test "$$(sha256sum < $< | cut -d ' ' -f 1)" = "$$(cat eco/$*_eco/start.sha256)" \
	    || { echo "eco: $< is not the release 1.2 layout of $* (eco/$*_eco/start.sha256)"; exit 1; }
	$(call update_stamp,$< eco/$*_eco/start.sha256 $(call eco_round_scripts,$*) $(call mode_constraints,$*),$(FLOW_HOME) $(PNR_FLAGS))

$(BUILD)/%_eco/round/$(TOP).odb: $(BUILD)/%_eco/round/inputs.sha1
	LEVEL=$* ECO_LEVEL=$*_eco KIT=$($*.kit) STAGE_DIR=$(@D) START_DB=$(BUILD)/$*/final/$(TOP).odb CONSTRAINTS_DIR=$(CONSTRAINTS) \
	$(PNR) $(PNR_FLAGS) eco/round.tcl > $(@D)/round.log 2>&1 \
	    || { tail -n 30 $(@D)/round.log; exit 1; }
	@grep -h -e "^eco:" -e "^spares: [0-9]" -e "^route:" -e "^timing: clock" -e "^cells:" $(@D)/round.log

$(BUILD)/%_eco/final/$(TOP).def: $(BUILD)/%_eco/round/$(TOP).odb $(BUILD)/%_eco/synth/$(TOP).v eco/rerouted.py
	mkdir -p $(@D)
	cp $(BUILD)/$*_eco/round/$(TOP).odb $(BUILD)/$*_eco/round/$(TOP).v $(BUILD)/$*_eco/round/chains.tsv $(@D)/
	cp $(BUILD)/$*_eco/round/$(TOP).def $@.new && mv $@.new $@
	python3 eco/rerouted.py $(BUILD)/$*/final/$(TOP).def $@ --patch-nets $(BUILD)/$*_eco/round/patch_nets.txt > $(@D)/rerouted.txt \
	    || { cat $(@D)/rerouted.txt; exit 1; }
	@head -n 1 $(@D)/rerouted.txt
	LEVEL=$* STAGE_DIR=$(@D) PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui eco/picture.tcl \
	    > $(@D)/picture.log 2>&1 || echo "picture: not drawn, see $(@D)/picture.log"

# Floorplan and scan check of an ECO level's routed design, against its frozen level's stages
check-layout-%_eco: $(BUILD)/%_eco/final/$(TOP).def
	LEVEL=$* NAME=$*_eco STAGE_DIR=$(BUILD)/$*_eco/final FLOORPLAN_DIR=$(BUILD)/$*/floorplan PLACE_DIR=$(BUILD)/$*/place \
	STITCH_DIR=$(BUILD)/$*/stitch \
	$(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl > $(BUILD)/$*_eco/final/check_floorplan.log 2>&1; \
	status=$$?; grep -h -e "^PASS" -e "^FAIL" -e "passed," $(BUILD)/$*_eco/final/check_floorplan.log; exit $$status
