# The project's own checks beside sign-off, and the hand-off views

.PHONY: scan-sim four-state check-targets views path-classes

TCLSH ?= tclsh

# A bench run, judged by its exit status and by its closing line
# $(1) folder with files.f, $(2) simulate or simulate_netlist, $(3) top module, $(4) name on the closing line
define run_bench
$(call $(2),$(1)/files.f,$(3)) > $(1)/run.log 2>&1; status=$$?; \
grep -h -e "^PASS" -e "^FAIL" -e "passed," $(1)/run.log; \
test $$status -eq 0 && grep -q "^$(4): [1-9][0-9]* passed, 0 failed$$" $(1)/run.log
endef

# Cell models
# ASAP7's models come in RVT only. The LVT and SLVT cells behave alike, so each file is copied
# under their names as well. The primitives that the files share are guarded against a second
# definition.
asap7.model_dir = $(asap7.platform)/verilog/stdcell
asap7.models = $(wildcard $(asap7.model_dir)/asap7sc7p5t_*.v) $(asap7.model_dir)/empty.v
asap7.copy_models = for vt in R L SL; do for model in $(1); do \
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(2)/$$(basename $$model .v)_$$vt.v; done; done
ihp.model_dir = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
ihp.models = $(ihp.model_dir)/sg13g2_udp.v $(ihp.model_dir)/sg13g2_stdcell.v
ihp.copy_models = cp $(1) $(2)/

$(BUILD)/%/checks/models.f: $$($$($$*.kit).models)
	rm -rf $(@D)/models
	mkdir -p $(@D)/models
	$(call $($*.kit).copy_models,$^,$(@D)/models)
	ls $(abspath $(@D))/models/*.v > $@

# Scan shift through every chain of the final netlist
# SCAN_NETLIST and SCAN_CHAINS put another netlist or chain table in place of the final ones.
SCAN_NETLIST ?=
SCAN_CHAINS ?=

scan-sim: $(addprefix scan-sim-,$(LEVEL))

scan-sim-%: $(BUILD)/%/final/$(TOP).def $(BUILD)/%/checks/models.f
	KIT=$($*.kit) MODELS=$(BUILD)/$*/checks/models.f OUT_DIR=$(BUILD)/$*/checks/scan \
	NETLIST=$(or $(SCAN_NETLIST),$(BUILD)/$*/final/$(TOP).v) CHAINS=$(or $(SCAN_CHAINS),$(BUILD)/$*/final/chains.tsv) \
	$(TCLSH) scripts/scan_sim.tcl
	$(call run_bench,$(BUILD)/$*/checks/scan,simulate_netlist,gadwall_scan_tb,scan shift)

# Four-state start-up of the RTL and of the final netlist
# FOUR_STATE_FILES puts other RTL files in place of the level's own.
FOUR_STATE_FILES ?=

four-state: $(addprefix four-state-rtl-,$(LEVEL)) $(addprefix four-state-netlist-,$(LEVEL))

four-state-rtl-%: $(BUILD)/%/checks/models.f $$($$*.sources)
	@echo "four-state start-up of the RTL of $*"
	mkdir -p $(BUILD)/$*/checks/x_rtl
	{ cat $<; printf '%s\n' $(addprefix +define+,$(call rtl_defines,$*)) $(or $(FOUR_STATE_FILES),$(call rtl_files,$*)) tb/gadwall_x_tb.sv; } > $(BUILD)/$*/checks/x_rtl/files.f
	$(call run_bench,$(BUILD)/$*/checks/x_rtl,simulate,gadwall_x_tb,four-state)

four-state-netlist-%: $(BUILD)/%/final/$(TOP).def $(BUILD)/%/checks/models.f
	@echo "four-state start-up of the final netlist of $*"
	mkdir -p $(BUILD)/$*/checks/x_netlist
	{ cat $(BUILD)/$*/checks/models.f; printf '%s\n' $(BUILD)/$*/final/$(TOP).v tb/gadwall_x_tb.sv; } > $(BUILD)/$*/checks/x_netlist/files.f
	$(call run_bench,$(BUILD)/$*/checks/x_netlist,simulate_netlist,gadwall_x_tb,four-state)

# Clock gates: each gated unit proved equal to release 1.0 at its outputs after a minimum-length reset
.PHONY: prove-gating
prove-gating:
	tests/cases/gating/prove.sh $(abspath $(BUILD))/gating

# Row slice: the working tree's proved equal to release 1.1's at every row
.PHONY: prove-slice-rows
prove-slice-rows:
	tests/cases/slice_rows/prove.sh $(abspath $(BUILD))/slice_rows

# Layout targets that sign-off does not measure, beside the routed floorplan check
# IR_DIR holds sign-off's grid currents, by default those of the level's last whole run.
# USED_SPARES puts another list of the spares that a patch uses in place of an ECO level's
# eco/LEVEL/used_spares.txt.
IR_DIR ?=
USED_SPARES ?=

# An ECO level's release ties are found through the frozen level's final netlist and held to the
# release defines of the ECO level's design file.
eco_check_settings = $(if $($(1).frozen),FROZEN_DIR=$(BUILD)/$($(1).frozen)/final RTL_DEFINES='$(call rtl_defines,$(1))' USED_SPARES=$(USED_SPARES))

check-targets: $(addprefix layout-targets-,$(LEVEL))

layout-targets-%: $(BUILD)/%/final/$(TOP).def
	mkdir -p $(BUILD)/$*/checks/layout
	LEVEL=$(call settings_level,$*) LEVEL_NAME=$* KIT=$($*.kit) FINAL_DIR=$(BUILD)/$*/final OUT_DIR=$(BUILD)/$*/checks/layout \
	IR_DIR=$(or $(IR_DIR),$(BUILD)/signoff/$*/ir) CONSTRAINTS_DIR=$(call level_constraints,$*) $(call eco_check_settings,$*) \
	$(PNR) $(PNR_FLAGS) scripts/check_layout.tcl > $(BUILD)/$*/checks/layout/check_layout.log 2>&1; \
	status=$$?; grep -h -e "^PASS" -e "^FAIL" -e "passed," $(BUILD)/$*/checks/layout/check_layout.log; \
	test $$status -eq 0 && grep -q "^layout targets of $*: [1-9][0-9]* passed, 0 failed$$" $(BUILD)/$*/checks/layout/check_layout.log

# Spare groups of the final layout: each whole and unused, on an ECO level but for the cells that
# its patch lists, and the distance from every register to its nearest group
.PHONY: check-spares
check-spares: $(addprefix check-spares-,$(LEVEL))

check-spares-%: $(BUILD)/%/final/$(TOP).def
	mkdir -p $(BUILD)/$*/checks/spares
	LEVEL=$(call settings_level,$*) LEVEL_NAME=$* KIT=$($*.kit) LAYOUT_DB=$(BUILD)/$*/final/$(TOP).odb OUT_DIR=$(BUILD)/$*/checks/spares \
	$(if $($*.frozen),USED_SPARES=$(USED_SPARES)) \
	$(PNR) $(PNR_FLAGS) scripts/spare_reach.tcl > $(BUILD)/$*/checks/spares/spare_reach.log 2>&1; \
	status=$$?; grep -h -e "^PASS" -e "^FAIL" $(BUILD)/$*/checks/spares/spare_reach.log; \
	test $$status -eq 0 && grep -q "^PASS spares: " $(BUILD)/$*/checks/spares/spare_reach.log

# Report of the accumulator's gate subtrees in the final layout: leaves and flops under each gate,
# leaf spans of the groups across the fold, the span and clock arrival spread of each gate's flops
# at the slow corner, and each row gate against its group gates
.PHONY: clock-groups
clock-groups: $(addprefix clock-groups-,$(LEVEL))

clock-groups-%: $(BUILD)/%/final/$(TOP).def
	mkdir -p $(BUILD)/$*/checks/clock_groups
	LEVEL=$(call settings_level,$*) LEVEL_NAME=$* KIT=$($*.kit) LAYOUT_DB=$(BUILD)/$*/final/$(TOP).odb OUT_DIR=$(BUILD)/$*/checks/clock_groups \
	CONSTRAINTS_DIR=$(call level_constraints,$*) \
	$(PNR) $(PNR_FLAGS) scripts/clock_groups.tcl > $(BUILD)/$*/checks/clock_groups/clock_groups.log 2>&1 \
	    || { tail -n 5 $(BUILD)/$*/checks/clock_groups/clock_groups.log; exit 1; }
	@grep -h "^clock groups:" $(BUILD)/$*/checks/clock_groups/clock_groups.log

# GDS layers that a metal-only change touches, for the chip team's mask list
# Each level's final GDS is compared with that of its ECO level (LEVEL_eco). GDS_LAYERS_FROM and
# GDS_LAYERS_TO name other files, with one LEVEL for the kit's layer names. The report reads the
# files as they stand and builds neither.
asap7.lyp := $(asap7.platform)/KLayout/asap7.lyp
ihp.lyp := $(ihp.platform)/sg13g2.lyp
PYTHON_EXE ?= python3
GDS_LAYERS_FROM ?=
GDS_LAYERS_TO ?=

.PHONY: gds-layers
# An ECO level in LEVEL stands for its frozen level.
gds-layers: $(addprefix gds-layers-,$(sort $(foreach level,$(LEVEL),$(call settings_level,$(level)))))

gds-layers-%:
	@test -z "$(GDS_LAYERS_FROM)$(GDS_LAYERS_TO)" -o $(words $(LEVEL)) -eq 1 \
	    || { echo "gds-layers: GDS_LAYERS_FROM and GDS_LAYERS_TO take one LEVEL"; exit 1; }
	@test -n "$($($*.kit).lyp)" || { echo "gds-layers: $* has no kit with layer names"; exit 1; }
	mkdir -p $(BUILD)/$*/checks/gds_layers
	$(PYTHON_EXE) scripts/gds_layers.py $(or $(GDS_LAYERS_FROM),$(BUILD)/$*/final/$(TOP).gds) \
	    $(or $(GDS_LAYERS_TO),$(BUILD)/$*_eco/final/$(TOP).gds) --layer-properties $($($*.kit).lyp) \
	    --threads $(THREADS) --tsv $(BUILD)/$*/checks/gds_layers/gds_layers.tsv \
	    > $(BUILD)/$*/checks/gds_layers/gds_layers.log 2>&1 \
	    || { tail -n 5 $(BUILD)/$*/checks/gds_layers/gds_layers.log; exit 1; }
	@grep -h "^gds layers:" $(BUILD)/$*/checks/gds_layers/gds_layers.log

# Clock polarity of the accumulator: every mask flop and bank clock gate on the rising edge of clk,
# through buffers and clock gates alone
# POLARITY_STAGE names the netlist (synth by default, or final). The synthesized netlist is built
# when it is out of date, and the final one is read as it stands.
POLARITY_STAGE ?= synth

.PHONY: check-clock-polarity
check-clock-polarity: $(addprefix check-clock-polarity-,$(LEVEL))

check-clock-polarity-%: $$(if $$(filter synth,$$(POLARITY_STAGE)),$(BUILD)/$$*/synth/$(TOP).v)
	@test -s $(BUILD)/$*/$(POLARITY_STAGE)/$(TOP).v \
	    || { echo "check-clock-polarity: no netlist $(BUILD)/$*/$(POLARITY_STAGE)/$(TOP).v"; exit 1; }
	rm -rf $(BUILD)/$*/checks/clock_polarity/$(POLARITY_STAGE)
	mkdir -p $(BUILD)/$*/checks/clock_polarity/$(POLARITY_STAGE)
	LEVEL=$(call settings_level,$*) LEVEL_NAME=$* KIT=$($*.kit) NETLIST=$(BUILD)/$*/$(POLARITY_STAGE)/$(TOP).v OUT_DIR=$(BUILD)/$*/checks/clock_polarity/$(POLARITY_STAGE) \
	$(OPENROAD) -exit -no_init -no_splash scripts/check_clock_polarity.tcl \
	    > $(BUILD)/$*/checks/clock_polarity/$(POLARITY_STAGE)/check_clock_polarity.log 2>&1; \
	status=$$?; grep -h -e "^PASS" -e "^FAIL" -e "passed," $(BUILD)/$*/checks/clock_polarity/$(POLARITY_STAGE)/check_clock_polarity.log; \
	test $$status -eq 0 && grep -q "^clock polarity of $*, .*: [1-9][0-9]* passed, 0 failed$$" \
	    $(BUILD)/$*/checks/clock_polarity/$(POLARITY_STAGE)/check_clock_polarity.log

# Slew at the clock pins of the registers and clock gates, at the slow corner
# CLOCK_STAGE names the stage (cts by default, final for the routed layout).
CLOCK_STAGE ?= cts
clock_stage_file = $(BUILD)/$(1)/$(CLOCK_STAGE)/$(TOP).$(if $(filter final,$(CLOCK_STAGE)),def,odb)

.PHONY: check-clock-slew
check-clock-slew: $(addprefix check-clock-slew-,$(LEVEL))

check-clock-slew-%: $$(call clock_stage_file,$$*)
	rm -rf $(BUILD)/$*/checks/clock_slew/$(CLOCK_STAGE)
	mkdir -p $(BUILD)/$*/checks/clock_slew/$(CLOCK_STAGE)
	LEVEL=$(call settings_level,$*) LEVEL_NAME=$* KIT=$($*.kit) STAGE_DIR=$(BUILD)/$*/$(CLOCK_STAGE) OUT_DIR=$(BUILD)/$*/checks/clock_slew/$(CLOCK_STAGE) \
	CONSTRAINTS_DIR=$(call level_constraints,$*) $(PNR) $(PNR_FLAGS) scripts/check_clock_slew.tcl \
	    > $(BUILD)/$*/checks/clock_slew/$(CLOCK_STAGE)/check_clock_slew.log 2>&1; \
	status=$$?; grep -h -e "^PASS" -e "^FAIL" -e "passed," $(BUILD)/$*/checks/clock_slew/$(CLOCK_STAGE)/check_clock_slew.log; \
	test $$status -eq 0 && grep -q "^clock slew of $* at [^:]*: [1-9][0-9]* passed, 0 failed," \
	    $(BUILD)/$*/checks/clock_slew/$(CLOCK_STAGE)/check_clock_slew.log

# Hand-off views: GDS, netlist, LEF abstract, both modes' SDC, and SPEF and Liberty at each corner
# The views are written from the final layout as it stands, which they never rebuild: make gds
# builds it, and make signoff runs both in turn.
asap7.view_corners := SS TT FF
ihp.view_corners := slow typ fast
view_files = $(TOP).gds $(TOP).v $(TOP).lef $(TOP).func.sdc $(TOP).shift.sdc \
    $(foreach corner,$($(1).view_corners),$(TOP).$(corner).spef $(TOP).$(corner).lib)

# $(1) level, $(2) log name, $(3) settings of the session
define write_view
LEVEL=$(call settings_level,$(1)) LEVEL_NAME=$(1) KIT=$($(1).kit) FINAL_DIR=$(BUILD)/$(1)/final VIEWS_DIR=$(BUILD)/$(1)/views \
WORK_DIR=$(BUILD)/$(1)/checks/views CONSTRAINTS_DIR=$(call level_constraints,$(1)) $(3) \
$(PNR) $(PNR_FLAGS) scripts/views.tcl > $(BUILD)/$(1)/checks/views/$(2).log 2>&1 \
    || { tail -n 20 $(BUILD)/$(1)/checks/views/$(2).log; exit 1; }

endef

views: $(addprefix views-,$(LEVEL))

views-%:
	@for file in odb v gds; do test -s $(BUILD)/$*/final/$(TOP).$$file \
	    || { echo "views: no final layout of $*, $(BUILD)/$*/final/$(TOP).$$file is missing"; exit 1; }; done
	rm -rf $(BUILD)/$*/views $(BUILD)/$*/checks/views
	mkdir -p $(BUILD)/$*/views $(BUILD)/$*/checks/views
	cp $(BUILD)/$*/final/$(TOP).gds $(BUILD)/$*/final/$(TOP).v $(BUILD)/$*/views/
	$(call write_view,$*,lef,VIEW=lef)
	$(call write_view,$*,func,VIEW=sdc MODE=func)
	$(call write_view,$*,shift,VIEW=sdc MODE=shift)
	$(foreach corner,$($($*.kit).view_corners),$(call write_view,$*,$(corner),VIEW=timing CORNER=$(corner)))
	cd $(BUILD)/$*/views && for file in $(call view_files,$($*.kit)); do \
	    test -s $$file || { echo "views: $$file was not written"; exit 1; }; done
	@ls -l $(BUILD)/$*/views

# Committed copies of the abstract and the timing models, which sign-off compares with the built ones
.PHONY: update-views
update-views: $(addprefix update-views-,$(LEVEL))

update-views-%:
	cd $(BUILD)/$*/views && for file in $(TOP).lef $(foreach corner,$($($*.kit).view_corners),$(TOP).$(corner).lib); do \
	    test -s $$file || { echo "update-views: $(BUILD)/$*/views/$$file is missing, run make views"; exit 1; }; done
	rm -rf views/$*
	mkdir -p views/$*
	cp $(BUILD)/$*/views/$(TOP).lef $(foreach corner,$($($*.kit).view_corners),$(BUILD)/$*/views/$(TOP).$(corner).lib) views/$*/

# The views against the floorplan and the block's own timing at each corner
# CHECK_VIEWS_DIR puts another folder of views in place of the built one.
CHECK_VIEWS_DIR ?=

.PHONY: check-views
check-views: $(addprefix check-views-,$(LEVEL))

# $(1) level, $(2) step, $(3) corner
define check_view
LEVEL=$(call settings_level,$(1)) LEVEL_NAME=$(1) KIT=$($(1).kit) STEP=$(2) CORNER=$(3) FINAL_DIR=$(BUILD)/$(1)/final \
VIEWS_DIR=$(or $(CHECK_VIEWS_DIR),$(BUILD)/$(1)/views) OUT_DIR=$(BUILD)/$(1)/checks/view_check \
CONSTRAINTS_DIR=$(call level_constraints,$(1)) $(PNR) $(PNR_FLAGS) scripts/check_views.tcl \
    >> $(BUILD)/$(1)/checks/view_check/check_views.log 2>&1 || status=1;
endef

check-views-%:
	rm -rf $(BUILD)/$*/checks/view_check
	mkdir -p $(BUILD)/$*/checks/view_check
	@status=0; \
	$(call check_view,$*,abstract,) \
	$(foreach corner,$($($*.kit).view_corners),$(call check_view,$*,block,$(corner)) $(call check_view,$*,model,$(corner))) \
	log=$(BUILD)/$*/checks/view_check/check_views.log; \
	grep -h -e "^PASS" -e "^FAIL" $$log; \
	passed=$$(grep -c "^PASS" $$log); failed=$$(grep -c "^FAIL" $$log); \
	echo "views of $*: $$passed passed, $$failed failed"; \
	test $$status -eq 0 -a $$failed -eq 0 -a $$passed -gt 0

# The abstract built from the final layout against the level's release 1.2 abstract, and also
# against that of the level whose outline and pins it shares
# FOOTPRINT_LEF puts another abstract in place of the built one.
FOOTPRINT_LEF ?=

.PHONY: check-footprint
check-footprint: $(addprefix check-footprint-,$(LEVEL))

check-footprint-%:
	@mkdir -p $(BUILD)/$*/checks
	@status=0; \
	for reference in $(if $($*.frozen),,$*) $($*.footprint); do \
	    label="$* against release 1.2"; [ $$reference = $* ] || label="$$label of $$reference"; \
	    python3 scripts/check_footprint.py --level "$$label" --sums $(footprint_sums) \
	        footprint/$$reference.lef $(or $(FOOTPRINT_LEF),$(BUILD)/$*/views/$(TOP).lef) \
	        > $(BUILD)/$*/checks/footprint_$$reference.log || status=1; \
	    grep -h -e "^FAIL" -e "^pins compared" -e "passed," $(BUILD)/$*/checks/footprint_$$reference.log; \
	done; \
	exit $$status

# Setup endpoints of a stage grouped into path classes, with the worst path of each
# CLASS_STAGE names the stage: cts by default, timed on global routes, or route and eco, timed on
# their extraction. MARGIN counts the ends below that slack as near.
CLASS_STAGE ?= cts
MARGIN ?= 50

path-classes: $(addprefix path-classes-,$(LEVEL))

# The stage's database is read as it stands, and never rebuilt here.
path-classes-%:
	@test -s $(BUILD)/$*/$(CLASS_STAGE)/$(TOP).odb || { echo "path-classes: no $(CLASS_STAGE) stage of $*"; exit 1; }
	mkdir -p $(BUILD)/$*/classes
	LEVEL=$(call settings_level,$*) LEVEL_NAME=$* KIT=$($*.kit) STAGE_DB=$(BUILD)/$*/$(CLASS_STAGE)/$(TOP).odb OUT_DIR=$(BUILD)/$*/classes/$(CLASS_STAGE) CONSTRAINTS_DIR=$(call level_constraints,$*) \
	MARGIN=$(MARGIN) PROPAGATED=$(if $(filter floorplan place,$(CLASS_STAGE)),0,1) \
	GLOBAL_ROUTE=$(if $(filter floorplan place stitch,$(CLASS_STAGE)),0,1) \
	SPEF=$(if $(filter route eco,$(CLASS_STAGE)),$(BUILD)/$*/$(CLASS_STAGE)/$(TOP).spef) \
	$(PNR) $(PNR_FLAGS) scripts/path_classes.tcl > $(BUILD)/$*/classes/$(CLASS_STAGE).log 2>&1 \
	    || { tail -n 20 $(BUILD)/$*/classes/$(CLASS_STAGE).log; exit 1; }
	@grep -h "^classes:" $(BUILD)/$*/classes/$(CLASS_STAGE).log
	@column -t -s '	' $(BUILD)/$*/classes/$(CLASS_STAGE)/classes.tsv | cut -c1-200 | head -n 25

# Clock trees of a layout: cells by size, levels, wire, latency, sinks per leaf, paths and power
# CLOCK_TREE_DB names another database of the level, PATHS pairs of registers to time, REGISTERS
# another run's register table and INSTANCES sign-off's instance power table.
CLOCK_TREE_DB ?=

.PHONY: clock-tree
clock-tree: $(addprefix clock-tree-,$(LEVEL))

clock-tree-%:
	mkdir -p $(BUILD)/$*/clock_tree
	LEVEL=$(call settings_level,$*) LEVEL_NAME=$* KIT=$($*.kit) ODB=$(or $(CLOCK_TREE_DB),$(BUILD)/$*/final/$(TOP).odb) \
	OUT_DIR=$(BUILD)/$*/clock_tree CONSTRAINTS_DIR=$(call level_constraints,$*) \
	$(PNR) $(PNR_FLAGS) scripts/clock_tree_compare.tcl > $(BUILD)/$*/clock_tree/clock_tree.log 2>&1 \
	    || { tail -n 20 $(BUILD)/$*/clock_tree/clock_tree.log; exit 1; }
	@grep -v -e "^\[" -e "^generated-by" $(BUILD)/$*/clock_tree/clock_tree.log | tail -n 40
