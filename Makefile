BUILD ?= build
TOP = snoop_filter_slice

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_PARAMETERS ?=

# GRADE is empty for the 850 MHz design and 1ghz for the 1 GHz grade, whose build is
# a folder of its own (make grade-TARGET) and whose functional constraints set the
# core period before they read those of 850 MHz
GRADE ?=
CONFIG = $(TOP)$(if $(GRADE),_$(GRADE))
FUNC_SDC = constraints/func$(if $(GRADE),_$(GRADE)).sdc
SHIFT_SDC = constraints/shift.sdc
CONSTRAINTS = $(sort constraints/func.sdc $(FUNC_SDC)) $(SHIFT_SDC) constraints/common.sdc
CORE_PERIOD_NS = $(if $(GRADE),1.0,1.176)

# The grade clocks a gate whose enable misses setup on the built tree about 30 ps later
# (flow/gate_skew.tcl). Its flops move with it and stay within the 50 ps of the mean
# that the sign-off allows port registers at 1 GHz.
GATE_SKEW = $(if $(GRADE),1,0)

SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).synth.v
SYNTH_SDC = $(FUNC_SDC)
EQUIV_DIR = $(BUILD)/equiv
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EARLY_DIR = $(BUILD)/early
STAMPS = $(BUILD)/stamps

.DEFAULT_GOAL := synth

# design description: the committed one, or for a grade a copy with the grade's core period
ifeq ($(GRADE),)
DESIGN = design.json
else
DESIGN = $(BUILD)/design.json

$(DESIGN): design.json scripts/design_description.py
	@mkdir -p $(@D)
	python3 scripts/design_description.py --source . --clock clk=$(CORE_PERIOD_NS) --sdc $(FUNC_SDC) --output $@
endif

# the sign-off reads its files from build/ unless -D names another folder, and the
# grade's base configuration its frozen pins from the 850 MHz build in BASE_BUILD
SIGNOFF_VARS = $(if $(filter build,$(BUILD)),,-D build=$(abspath $(BUILD)))
BASE_VARS = $(if $(GRADE),-D base=$(abspath $(BASE_BUILD)))

# the 1 GHz grade: make grade-TARGET makes TARGET in a build folder of its own
GRADE_MAKE = $(MAKE) --no-print-directory GRADE=1ghz BUILD=$(BUILD)/1ghz BASE_BUILD=$(BUILD)

grade-%: FORCE
	$(MAKE) --no-print-directory $(BUILD)/floorplan/$(TOP).odb
	$(GRADE_MAKE) $*

include tools/tools.mk
-include flow/pnr.mk
-include model/model.mk
include ci.mk

.PHONY: synth equiv early description

description: $(DESIGN)

synth: $(SYNTH_NETLIST)

equiv: $(STAMPS)/equiv.passed

early: $(STAMPS)/early.passed

# content stamps
# A stamp holds the sums of its stage's inputs and the words that steer it. It
# is rewritten only when these differ, so a stage reruns on a change of content,
# never on a new date alone.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(strip $(2))'; } > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi
endef

FORCE:

$(STAMPS)/synth.sha: FORCE
	$(call content_stamp,design.json $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl $(SYNTH_LIBERTY),\
	  $(SYNTH_VERSION) effort=$(SYNTH_EFFORT) parameters=$(SYNTH_PARAMETERS) $(if $(SYNTH_CELLS),cells=$(SYNTH_CELLS)))

$(STAMPS)/equiv.sha: $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(EQUIV_NETLIST) $(SYNTH_DIR)/reference.v tools/tools.mk tools/unport.tcl,\
	  $(EQUIV_VERSION) scan=$(EQUIV_SCAN) budget=$(EQUIV_BUDGET_S))

$(STAMPS)/early.sha: $(SYNTH_NETLIST) $(DESIGN) FORCE
	$(call content_stamp,$(SYNTH_NETLIST) $(CONSTRAINTS) $(DESIGN) signoff/$(CONFIG).toml signoff/$(TOP)_settings.toml \
	  signoff/$(CONFIG).limits.toml,$(shell signoff --version 2>/dev/null))

# constraints and taps on the synthesized netlist
$(STAMPS)/early.passed: $(STAMPS)/early.sha
	rm -f $@
	signoff run signoff/$(CONFIG).toml $(SIGNOFF_VARS) $(BASE_VARS) --early $(SYNTH_NETLIST) --out $(EARLY_DIR) -j $(THREADS) \
	  > $(STAMPS)/early.log 2>&1; status=$$?; tail -n 40 $(STAMPS)/early.log; test $$status -eq 0
	touch $@
