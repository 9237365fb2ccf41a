BUILD ?= build
TOP = snoop_filter_slice

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_PARAMETERS ?=

SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).synth.v
SYNTH_SDC = constraints/func.sdc
CONSTRAINTS = constraints/func.sdc constraints/shift.sdc constraints/common.sdc
EQUIV_DIR = $(BUILD)/equiv
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EARLY_DIR = $(BUILD)/early
STAMPS = $(BUILD)/stamps

.DEFAULT_GOAL := synth

include tools/tools.mk
-include flow/pnr.mk
-include model/model.mk
include ci.mk

.PHONY: synth equiv early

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
	  $(SYNTH_VERSION) effort=$(SYNTH_EFFORT) parameters=$(SYNTH_PARAMETERS))

$(STAMPS)/equiv.sha: $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(EQUIV_NETLIST) $(SYNTH_DIR)/reference.v tools/tools.mk tools/unport.tcl,\
	  $(EQUIV_VERSION) scan=$(EQUIV_SCAN) budget=$(EQUIV_BUDGET_S))

$(STAMPS)/early.sha: $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(SYNTH_NETLIST) $(CONSTRAINTS) design.json signoff/$(TOP).toml signoff/$(TOP).limits.toml,\
	  $(shell signoff --version 2>/dev/null))

# constraints and taps on the synthesized netlist
$(STAMPS)/early.passed: $(STAMPS)/early.sha
	rm -f $@
	signoff run signoff/$(TOP).toml --early $(SYNTH_NETLIST) --out $(EARLY_DIR) -j $(THREADS) \
	  > $(STAMPS)/early.log 2>&1; status=$$?; tail -n 40 $(STAMPS)/early.log; test $$status -eq 0
	touch $@
