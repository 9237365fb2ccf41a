THREADS ?= 4

# programs
SYNTH = gatesyn
PNR = laypnr -exit
EQUIV = eqcheck
SIM = poppy sim

empty :=
space := $(empty) $(empty)
comma := ,

SYNTH_VERSION = $(shell $(SYNTH) --version 2>/dev/null)
EQUIV_VERSION = $(shell $(EQUIV) --version 2>/dev/null)

# slow-corner views: LVT first, then SLVT, macros last
ASAP7_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBERTY = $(foreach vt,LVT SLVT,$(foreach family,AO INVBUF OA SIMPLE SEQ,\
                  $(wildcard $(ASAP7_NLDM)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_2*.lib*))) \
                $(ASAP7_NLDM)/fakeram7_2048x39.lib $(ASAP7_NLDM)/fakeram7_64x256.lib

# the constraints source the timing helpers of the sign-off command
SDC_HELPERS = /opt/signoff

# synthesis
SYNTH_EFFORT ?= high
# a list of cells, when set, is all that gates may map onto
SYNTH_CELLS ?=

$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH) tools/synth.tcl out $(SYNTH_DIR) threads $(THREADS) effort $(SYNTH_EFFORT) \
	  sdc $(SYNTH_SDC) sdc_dir $(SDC_HELPERS) \
	  libraries "$(SYNTH_LIBERTY)" parameters "$(SYNTH_PARAMETERS)" files "$(RTL_FILES)" cells "$(SYNTH_CELLS)" \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/summary.txt
	@grep -h 'FLOW-040]' $(SYNTH_DIR)/synth.log

# equivalence of a netlist with the RTL
# The checker refuses links and inputs in its own folder: it runs in the resolved
# folder with copies one level below. With EQUIV_SCAN=1 the netlist has stitched
# chains, so scan_en is held low and scan_out leaves both designs.
EQUIV_SCAN ?= 0
EQUIV_BUDGET_S ?= 3600

$(STAMPS)/equiv.passed: $(STAMPS)/equiv.sha
	rm -rf $(EQUIV_DIR) $@
	mkdir -p $(EQUIV_DIR)/in
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
ifeq ($(EQUIV_SCAN),1)
	$(SYNTH) ref --top $(TOP) $(foreach parameter,$(SYNTH_PARAMETERS),-G $(parameter)) \
	  $(foreach lib,$(SYNTH_LIBERTY),--lib $(lib)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/reference.findings -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES) \
	  > $(EQUIV_DIR)/reference.log 2>&1
	tclsh tools/unport.tcl $(EQUIV_NETLIST) scan_out $(EQUIV_DIR)/in/netlist.v
else
	cp $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $(SYNTH_DIR)/reference.findings $(EQUIV_DIR)/in/
	cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v
endif
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/reference.findings; then golden_x=dont_care; fi; \
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SYNTH_LIBERTY)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, ring_clk]"; \
	  echo "control_rule: off"; \
	  $(if $(filter 1,$(EQUIV_SCAN)),echo "constants: {scan_en: 0}";) \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQUIV_DIR)/job.yaml
	cd "$$(cd $(EQUIV_DIR) && pwd -P)" && $(EQUIV) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -n 5 run.log; echo "equivalence exit $$status"; test $$status -eq 0
	touch $@

.PHONY: eqcheck
eqcheck: equiv

include tools/sim.mk
