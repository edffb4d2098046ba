# ECO levels: a patched copy of the RTL and bench, and a metal-only round on each frozen level's
# final database

$(foreach level,$(ECO_LEVELS), \
    $(eval $(level).frozen := $(level:_eco=)) \
    $(eval $(level).kit := $($(level:_eco=).kit)) \
    $(eval $(level).grade := $($(level:_eco=).grade)) \
    $(eval $(level).design := eco/$(level)/design.json) \
    $(eval $(level).sources := $(BUILD)/eco/source/applied) \
    $(eval $(level).constraints := $(BUILD)/eco/source/constraints) \
    $(eval $(level).footprint := $(strip $(level:_eco=) $($(level:_eco=).footprint))))

# Patched sources
# The frozen rtl/, tb/ and constraints/ are copied into the build folder and patched there. The ECO
# levels' design files, sign-off configurations and layout steps name the copy.
eco_source := $(BUILD)/eco/source
eco_patches := eco/rtl.patch $(wildcard eco/tb.patch) eco/rtl_2_2.patch $(wildcard eco/tb_2_2.patch) eco/constraints_2_2.patch

.PHONY: eco-sources
eco-sources: $(eco_source)/applied

$(eco_source)/inputs.sha1: FORCE
	$(call update_stamp,$(sort $(shell find rtl tb constraints -type f)) $(eco_patches),)

# The ECO levels' design files name the copy under build/, so another build folder can't serve them.
$(eco_source)/applied: $(eco_source)/inputs.sha1
	@test "$(BUILD)" = build || { echo "eco: the ECO levels' design files name build/eco/source, so BUILD must be build"; exit 1; }
	rm -rf $(eco_source)/rtl $(eco_source)/tb $(eco_source)/constraints
	cp -r rtl tb constraints $(eco_source)/
	for patch in $(eco_patches); do patch -d $(eco_source) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# Metal-only round on the frozen level's final database
eco_round_scripts = eco/round.tcl eco/$(1)_eco/patch.tcl eco/$(1)_eco/used_spares.txt $(layout_library) \
    flow/lib/chains.tcl flow/lib/spares.tcl $(call block_file,$(1),setup) $(call block_file,$(1),clock) $(call block_file,$(1),eco)

# The round starts only from the signed-off release 2.0 layout, whose DEF's SHA-256 each ECO
# level keeps in start.sha256.
# Static pattern rules, so that no other rule can build an ECO level's stages
eco_targets = $(foreach level,$(ECO_LEVELS),$(BUILD)/$(level)/$(1))

$(call eco_targets,round/inputs.sha1): $(BUILD)/%_eco/round/inputs.sha1: $(BUILD)/%/final/$(TOP).def $(eco_source)/applied FORCE
	@test "$$(sha256sum < $< | cut -d ' ' -f 1)" = "$$(cat eco/$*_eco/start.sha256)" \
	    || { echo "eco: $< is not the release 2.0 layout of $* (eco/$*_eco/start.sha256)"; exit 1; }
	$(call update_stamp,$< eco/$*_eco/start.sha256 $(call eco_round_scripts,$*) $(call level_constraints,$*_eco)/func.sdc $(call mode_constraints,$*),$(FLOW_HOME) $(PNR_FLAGS))

$(call eco_targets,round/$(TOP).odb): $(BUILD)/%_eco/round/$(TOP).odb: $(BUILD)/%_eco/round/inputs.sha1
	LEVEL=$* ECO_LEVEL=$*_eco KIT=$($*.kit) STAGE_DIR=$(@D) START_DB=$(BUILD)/$*/final/$(TOP).odb \
	CONSTRAINTS_DIR=$(call level_constraints,$*_eco) $(PNR) $(PNR_FLAGS) eco/round.tcl > $(@D)/round.log 2>&1 \
	    || { tail -n 30 $(@D)/round.log; exit 1; }
	@grep -h "^eco:" $(@D)/round.log

# Sign-off compares the final netlist with the synthesis of the patched RTL, so the final layout
# is not ready without it; the synthesis is order-only, since the round doesn't read it.
$(call eco_targets,final/$(TOP).def): $(BUILD)/%_eco/final/$(TOP).def: $(BUILD)/%_eco/round/$(TOP).odb eco/rerouted.py \
    | $(BUILD)/%_eco/synth/$(TOP).v
	mkdir -p $(@D)
	cp $(BUILD)/$*_eco/round/$(TOP).odb $(BUILD)/$*_eco/round/$(TOP).v $(BUILD)/$*_eco/round/chains.tsv $(@D)/
	cp $(BUILD)/$*_eco/round/$(TOP).def $@.new && mv $@.new $@
	python3 eco/rerouted.py $(BUILD)/$*/final/$(TOP).def $@ --patch-nets $(BUILD)/$*_eco/round/patch_nets.txt \
	    --way-nets $(BUILD)/$*_eco/round/way_nets.txt > $(@D)/rerouted.txt \
	    || { cat $(@D)/rerouted.txt; exit 1; }
	@head -n 1 $(@D)/rerouted.txt
	LEVEL=$* STAGE_DIR=$(@D) PICTURE_WIDTH=800 PICTURE_ROUTED=1 QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui flow/lib/picture.tcl \
	    > $(@D)/picture.log 2>&1 || echo "picture: not drawn, see $(@D)/picture.log"

# Floorplan and scan check of an ECO level's routed design, against its frozen level's stages
$(addprefix check-layout-,$(ECO_LEVELS)): check-layout-%_eco: $(BUILD)/%_eco/final/$(TOP).def
	LEVEL=$* LEVEL_NAME=$*_eco STAGE_DIR=$(BUILD)/$*_eco/final FLOORPLAN_DIR=$(BUILD)/$*/floorplan PLACE_DIR=$(BUILD)/$*/place \
	STITCH_DIR=$(BUILD)/$*/stitch \
	$(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl > $(BUILD)/$*_eco/final/check_floorplan.log 2>&1; \
	status=$$?; grep -h -e "^PASS" -e "^FAIL" -e "passed," $(BUILD)/$*_eco/final/check_floorplan.log; exit $$status

# Pictures of each round's patch for the documents: the final layout around the patch's gates and
# flops, with only the patch's nets drawn
.PHONY: eco-pictures
eco-pictures: $(foreach level,$(filter $(ECO_LEVELS),$(LEVEL)),doc/images/$(level)_patch.png)

doc/images/%_eco_patch.png: $(BUILD)/%_eco/final/$(TOP).def eco/picture.tcl
	@mkdir -p $(@D)
	LEVEL=$* STAGE_DIR=$(BUILD)/$*_eco/final PATCH_NETS=$(BUILD)/$*_eco/round/patch_nets.txt \
	OUT=$(abspath $(BUILD)/$*_eco/final/patch.png) \
	PICTURE_WIDTH=800 PICTURE_MARGIN_UM=$(if $(filter ihp,$($*.kit)),30,4) QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_splash -gui eco/picture.tcl > $(BUILD)/$*_eco/final/patch_picture.log 2>&1 \
	    || { tail -n 5 $(BUILD)/$*_eco/final/patch_picture.log; exit 1; }
	@test -s $(BUILD)/$*_eco/final/patch.png || { echo "eco-pictures: $(BUILD)/$*_eco/final/patch.png not drawn"; exit 1; }
	convert $(BUILD)/$*_eco/final/patch.png -colors 64 -strip $@

# Far-fix trial
# On each release 2.0 level, the buffer of the nearest group goes into the data input of the
# register farthest from every spare group, as a round on the frozen final database. It measures
# the cost of a far fix on routed wires (design review, row C4) and builds no level.
far_fix_levels := gadwall_asap7 gadwall_ihp gadwall_asap7_fast
far_fix_register.gadwall_asap7 := core.accumulator.bank[3].row_bank.masks[71]
far_fix_register.gadwall_ihp := core.slice[1].lane1_slice.difference[9]
far_fix_register.gadwall_asap7_fast := core_control.regions[31]

.PHONY: eco-trial-far
eco-trial-far: $(foreach level,$(filter $(far_fix_levels),$(LEVEL)),$(BUILD)/trials/far_fix/$(level)/summary.txt)

$(BUILD)/trials/far_fix/%/summary.txt: $(BUILD)/%/final/$(TOP).def eco/round.tcl eco/trials/far_fix/before.tcl \
    eco/trials/far_fix/%/patch.tcl eco/trials/far_fix/%/used_spares.txt
	@test "$$(sha256sum < $< | cut -d ' ' -f 1)" = "$$(cat eco/$*_eco/start.sha256)" \
	    || { echo "eco-trial-far: $< is not the release 2.0 layout of $*"; exit 1; }
	rm -rf $(@D) && mkdir -p $(@D)
	LEVEL=$* KIT=$($*.kit) STAGE_DIR=$(@D)/before START_DB=$(BUILD)/$*/final/$(TOP).odb CONSTRAINTS_DIR=$(CONSTRAINTS) \
	TRIAL_REGISTER='$(far_fix_register.$*)' $(PNR) $(PNR_FLAGS) eco/trials/far_fix/before.tcl > $(@D)/before.log 2>&1 \
	    || { tail -n 20 $(@D)/before.log; exit 1; }
	LEVEL=$* ECO_LEVEL=trials/far_fix/$* KIT=$($*.kit) STAGE_DIR=$(@D)/round START_DB=$(BUILD)/$*/final/$(TOP).odb \
	CONSTRAINTS_DIR=$(CONSTRAINTS) $(PNR) $(PNR_FLAGS) eco/round.tcl > $(@D)/round.log 2>&1 \
	    || { tail -n 30 $(@D)/round.log; exit 1; }
	grep -h -e "^trial:" -e "^eco:" $(@D)/before.log $(@D)/round.log > $@.new && mv $@.new $@
	@cat $@
