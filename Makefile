# GADWALL-HTF build: synthesis, layout and equivalence for both kits

FROZEN_LEVELS := gadwall_asap7 gadwall_ihp gadwall_asap7_fast
ECO_LEVELS := gadwall_asap7_eco gadwall_ihp_eco gadwall_asap7_fast_eco
LEVELS := $(FROZEN_LEVELS) $(ECO_LEVELS)
LEVEL ?= $(LEVELS)
THREADS ?= 4
BUILD ?= build
TOP := gadwall_htf

# Slope rows, left empty for the RTL default
ROWS ?=

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

# Levels and kits
gadwall_asap7.kit := asap7
gadwall_ihp.kit := ihp
# The speed grade: the ASAP7 kit at the 1.2 GHz core clock, on gadwall_asap7's outline and pins
gadwall_asap7_fast.kit := asap7
gadwall_asap7_fast.grade := fast
gadwall_asap7_fast.footprint := gadwall_asap7

# ASAP7 cells, three thresholds, slow and fast corners
asap7.platform := $(FLOW_HOME)/platforms/asap7
asap7.vts := LVT RVT SLVT
asap7.lib_files = \
    $(foreach vt,$(asap7.vts), \
        $(asap7.platform)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
        $(asap7.platform)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
        $(asap7.platform)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
        $(asap7.platform)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
        $(asap7.platform)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
asap7.slow_libs := $(call asap7.lib_files,SS)
asap7.fast_libs := $(call asap7.lib_files,FF)
asap7.lefs := $(asap7.platform)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(asap7.platform)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# IHP SG13G2 cells, slow and fast corners
ihp.platform := $(FLOW_HOME)/platforms/ihp-sg13g2
ihp.slow_libs := $(ihp.platform)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ihp.fast_libs := $(ihp.platform)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
ihp.lefs := $(ihp.platform)/lef/sg13g2_tech.lef $(ihp.platform)/lef/sg13g2_stdcell.lef

# Cells that synthesis must not use
# Only flops with a scan twin are allowed, since layout swaps every flop for its
# scan version. Scan flops, latches and the weakest ASAP7 sizes stay out, as in
# the stock platforms.
asap7.synth_dont_use := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL*
ihp.synth_dont_use := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* \
    sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*

# RTL sources and defines of a level, from its design file
design_file = $(or $($(1).design),designs/$(1).json)
# An ECO level's layout scripts and checks run on the settings of its frozen level, under the
# name that LEVEL_NAME gives them. It is never taken from the environment.
settings_level = $(or $($(1).frozen),$(1))
# The constraints that a level's layout steps and checks read: an ECO level's come from its patched copy.
level_constraints = $(or $($(1).constraints),$(CONSTRAINTS))
unexport LEVEL_NAME
rtl_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(call design_file,$(1))"))["files"]))')
rtl_defines = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(call design_file,$(1))")).get("defines") or []))')

# Content stamps
# A stage reruns when the content of its inputs changes, not their dates. Its
# stamp lists the sums of its input files and its settings, and is rewritten
# only when that list changes.
define update_stamp
@mkdir -p $(@D)
@sha1sum $(1) > $@.new
@echo '$(2)' >> $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all synth equivalence ci FORCE
.DELETE_ON_ERROR:
.NOTINTERMEDIATE:
.SECONDEXPANSION:

all: synth

synth: $(foreach level,$(LEVEL),$(BUILD)/$(level)/synth/$(TOP).v)

equivalence: $(addprefix equivalence-,$(LEVEL))

# The checks of every landing, with a closing line of passed and failed steps
ci:
	LEVELS='$(filter-out $(ECO_LEVELS),$(LEVEL))' ECO_LEVELS='$(filter $(ECO_LEVELS),$(LEVEL))' scripts/ci.sh

include eco/eco.mk
include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk

# Sign-off of every level from its GDS, then our own checks
# SIGNOFF_JOBS whole runs go side by side, the IHP levels first since they take longest, each with
# SIGNOFF_THREADS jobs and its log in the build folder's signoff/LEVEL.log.
SIGNOFF_JOBS ?= 3
SIGNOFF_THREADS ?= 5
SIGNOFF_FIRST := gadwall_ihp gadwall_ihp_eco
# An ECO level keeps its frozen level's clock tree, whose check after the tree stage stands.
# SIGNOFF_FLAGS passes --record or --release to the sign-off command.
# Sign-off compares the committed views with the ones built from this layout, so they come first.
.PHONY: signoff
signoff: gds
	@status=0; \
	$(MAKE) views LEVEL='$(LEVEL)' || status=1; \
	mkdir -p $(BUILD)/signoff; \
	printf '%s\n' $(filter $(SIGNOFF_FIRST),$(LEVEL)) $(filter-out $(SIGNOFF_FIRST),$(LEVEL)) | xargs -P $(SIGNOFF_JOBS) -I '{}' \
	    sh -c 'signoff run signoff/{}.toml -j $(SIGNOFF_THREADS) -D build=$(BUILD) $(SIGNOFF_FLAGS) > $(BUILD)/signoff/{}.log 2>&1; \
	    result=$$?; tail -n 1 $(BUILD)/signoff/{}.log; exit $$result' || status=1; \
	$(MAKE) -k scan-sim four-state check-targets check-views check-footprint check-layout check-spares LEVEL='$(LEVEL)' || status=1; \
	$(MAKE) check-clock-slew LEVEL='$(filter-out $(ECO_LEVELS),$(LEVEL))' || status=1; \
	$(MAKE) check-clock-slew CLOCK_STAGE=final LEVEL='$(LEVEL)' || status=1; \
	$(MAKE) check-clock-polarity POLARITY_STAGE=final LEVEL='$(LEVEL)' || status=1; \
	exit $$status

# Power by unit, from a sign-off run's instance report and the clock tree of the layout it read
# POWER_RUN names another run folder of the level.
.PHONY: power-units
power-units: $(addprefix power-units-,$(LEVEL))

power-units-%:
	mkdir -p $(BUILD)/$*/power
	ODB=$(or $(POWER_RUN),$(BUILD)/signoff/$*)/layout/final.odb PORTS="clk cfg_clk" OUT=$(BUILD)/$*/power/edges.tsv \
	    openroad -exit -no_init -no_splash scripts/clock_edges.tcl > $(BUILD)/$*/power/edges.log 2>&1 \
	    || { tail -n 5 $(BUILD)/$*/power/edges.log; exit 1; }
	python3 scripts/power_units.py --instances $(or $(POWER_RUN),$(BUILD)/signoff/$*)/power/instances.tsv \
	    --edges $(BUILD)/$*/power/edges.tsv --tsv $(BUILD)/$*/power/units.tsv

FORCE:

# Pictures of the routed layouts for the documents, reduced from the flow's own
.PHONY: pictures
pictures: $(foreach level,$(LEVEL),doc/images/$(level).png)

doc/images/%.png: $(BUILD)/%/final/$(TOP).png
	@mkdir -p $(@D)
	convert $< -resize 480x -colors 64 -strip $@
