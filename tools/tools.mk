# Tool commands of the flow, included by the Makefile

SYNTH := gatesyn
PNR := laypnr
PNR_FLAGS := -exit -no_splash -threads $(THREADS)
SIM := poppy
EQUIV := eqcheck

# Synthesis

synth_script := tools/synth.tcl
synth_version := $(shell $(SYNTH) --version 2>/dev/null)

$(BUILD)/%/synth/inputs.sha1: $$($$*.sources) FORCE
	$(call update_stamp,$(call rtl_files,$*) constraints/func.sdc constraints/kit_$($*.kit).tcl \
	    /opt/signoff/sdc.tcl $(synth_script),ROWS=$(ROWS) $($($*.kit).slow_libs) $($($*.kit).lefs) \
	    $($($*.kit).synth_dont_use) $(synth_version)$(if $($*.grade), GRADE=$($*.grade))$(if $(call rtl_defines,$*), DEFINES=$(call rtl_defines,$*)))

$(BUILD)/%/synth/$(TOP).v: $(BUILD)/%/synth/inputs.sha1
	rm -rf $(@D)/stages
	KIT=$($*.kit) GRADE=$($*.grade) THREADS=$(THREADS) SYNTH_OUT=$(@D) SYNTH_TOP=$(TOP) \
	SYNTH_FILES='$(call rtl_files,$*)' SYNTH_PARAMETERS='$(if $(ROWS),ROWS=$(ROWS))' \
	SYNTH_LIBS='$($($*.kit).slow_libs)' SYNTH_LEFS='$($($*.kit).lefs)' \
	SYNTH_DONT_USE='$($($*.kit).synth_dont_use)' SYNTH_SDC=constraints/func.sdc SYNTH_DEFINES='$(call rtl_defines,$*)' \
	$(SYNTH) --run-record $(@D)/run.json $(synth_script) > $(@D)/synth.log 2>&1 \
	    || { tail -n 30 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log
	@cat $(@D)/summary.rpt

# Equivalence
# NETLIST is a netlist file, or the name of a stage whose netlist is proved
# (synth by default). Synthesis's stages guide the proof. Only a proof passes.

NETLIST ?= synth
EQ_BUDGET_S ?= 3600
eq_netlist = $(if $(findstring /,$(NETLIST)),$(NETLIST),$(BUILD)/$(1)/$(NETLIST)/$(TOP).v)

equivalence-%: $(BUILD)/$$*/synth/$(TOP).v $$(call eq_netlist,$$*)
	$(if $(and $(findstring /,$(NETLIST)),$(word 2,$(LEVEL))),$(error a netlist file belongs to one LEVEL))
	TOP=$(TOP) THREADS=$(THREADS) BUDGET_S=$(EQ_BUDGET_S) SYNTH=$(SYNTH) EQUIV=$(EQUIV) \
	FILES='$(call rtl_files,$*)' DEFINES='$(call rtl_defines,$*)' PARAMETERS='$(if $(ROWS),ROWS=$(ROWS))' \
	LIBS='$($($*.kit).slow_libs)' \
	tools/eqcheck/prove.sh $(call eq_netlist,$*) $(BUILD)/$*/synth/stages $(BUILD)/$*/eqcheck

# Roll-in of the identification register and the bank gates: the RTL with the release defines at 1.3
# proved equal to release 1.3's patched RTL, register by register where the level keeps the row gates
# alone and from a 16-cycle reset where it has group gates, and the planted faults seen to fail
.PHONY: prove-rollin
prove-rollin: $(addprefix prove-rollin-,$(LEVEL))

prove-rollin-%:
	TOP=$(TOP) THREADS=$(THREADS) BUDGET_S=$(EQ_BUDGET_S) SYNTH=$(SYNTH) EQUIV=$(EQUIV) \
	FILES='$(call rtl_files,$*)' DEFINES='$(call rtl_defines,$*)' PARAMETERS='$(if $(ROWS),ROWS=$(ROWS))' \
	LIBS='$($($*.kit).slow_libs)' \
	tools/eqcheck/rollin.sh $* $(BUILD)/$*/rollin

# Release 2.1's RTL patch: the patched RTL proved equal to the working tree's, both with the level's
# defines, register by register, with only the data inputs of cand_data[28:26] cut, and the planted
# faults seen to fail or, inside the field, to pass
.PHONY: prove-eco-rtl
prove-eco-rtl: $(addprefix prove-eco-rtl-,$(LEVEL))

prove-eco-rtl-%:
	TOP=$(TOP) THREADS=$(THREADS) BUDGET_S=$(EQ_BUDGET_S) SYNTH=$(SYNTH) EQUIV=$(EQUIV) \
	FILES='$(call rtl_files,$*)' DEFINES='$(call rtl_defines,$*)' PARAMETERS='$(if $(ROWS),ROWS=$(ROWS))' \
	LIBS='$($($*.kit).slow_libs)' \
	tools/eqcheck/eco_rtl.sh $* $(BUILD)/$*/eco_rtl

# The four tools must be on the path
.PHONY: tool-check
tool-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# Simulator runs of the project's own checks: a file list, the bench's top module and plusargs,
# in four states from an all-X start. Netlists run with their cells' specify blocks off.
simulate = $(SIM) sim --timescale 1ns/1ps --seed 1 -f $(1) --top $(2) $(3)
simulate_netlist = $(call simulate,$(1),$(2),-nospecify $(3))
