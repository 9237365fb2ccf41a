SIM_DIR = $(BUILD)/sim
SIM_RUN = $(SIM) --timescale 1ns/1ps --seed 1 --threads 1 --build-threads 1
BENCH_TOP = $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: scan-shift scan-shift-case four-state four-state-case trace-compare trace-compare-case credit-case \
  eco-trace-compare fix-trace-compare fix-trace-compare-case directory-ecc directory-ecc-case \
  directory-ecc-xor-faults

# a copy of the RTL in folder $(1), with the patches $(2) applied in turn
define rtl_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp --parents design.json $(RTL_FILES) $(1)/
	$(foreach patch,$(2),patch -p1 --batch --no-backup-if-mismatch -d $(1) < $(patch) &&) true
endef

# scan shift through every chain of a stitched netlist
# The kit has cell models for RVT names alone, so copies under the netlist's LVT
# and SLVT names are made here. Chain lengths come from the stitching report.
SCAN_NETLIST ?= $(BUILD)/place/$(TOP).v
SCAN_REPORT ?= $(BUILD)/place/place.log
SCAN_DIR ?= $(SIM_DIR)/scan_shift
KIT_CELL_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
PROJECT_MODELS = $(sort $(wildcard tb/models/*.v))
CELL_MODELS = $(SIM_DIR)/cells/asap7_cells.v

$(CELL_MODELS): scripts/cell_models.py $(PROJECT_MODELS)
	@mkdir -p $(@D)
	python3 scripts/cell_models.py --kit $(KIT_CELL_VERILOG) --flavour L --flavour SL --flavour R \
	  $(addprefix --own ,$(PROJECT_MODELS)) --output $@

scan-shift: $(CELL_MODELS) $(SCAN_NETLIST) $(SCAN_REPORT)
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)
	python3 scripts/scan_chains.py --report $(SCAN_REPORT) --netlist $(SCAN_NETLIST) --output $(SCAN_DIR)/chains.f
	cd $(SCAN_DIR) && $(SIM_RUN) -nospecify --top scan_shift_tb -f chains.f \
	  $(abspath $(CELL_MODELS) $(PROJECT_MODELS) $(SCAN_NETLIST) tb/scan_shift_tb.sv) > scan_shift.log 2>&1; \
	  status=$$?; grep -E '^(chain|SCAN SHIFT|ERROR)' scan_shift.log; \
	  test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' scan_shift.log

# the same run must fail on a netlist copy with one scan input moved
SCAN_CASE_DIR = $(SIM_DIR)/scan_shift_case

scan-shift-case: $(SCAN_NETLIST) $(SCAN_REPORT)
	rm -rf $(SCAN_CASE_DIR)
	mkdir -p $(SCAN_CASE_DIR)
	python3 tests/cases/broken_scan_chain.py $(SCAN_NETLIST) $(SCAN_CASE_DIR)/broken.v
	! $(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(SCAN_CASE_DIR)/broken.v \
	  SCAN_REPORT=$(SCAN_REPORT) SCAN_DIR=$(SCAN_CASE_DIR)/run > $(SCAN_CASE_DIR)/make.log 2>&1
	grep -E '^(chain [0-9]+: scan_out|SCAN SHIFT)' $(SCAN_CASE_DIR)/run/scan_shift.log
	test "$$(grep -cE '^chain [0-9]+: scan_out' $(SCAN_CASE_DIR)/run/scan_shift.log)" -eq 1

# four-state runs of the bench from an unknown start, with every control output
# watched for an unknown value from the time each reset has acted
FOUR_STATE_RUNS ?= test=core_reset test=ring
FOUR_STATE_PATCH ?=
FOUR_STATE_DIR ?= $(SIM_DIR)/four_state

four-state:
	$(call rtl_copy,$(FOUR_STATE_DIR)/source,$(FOUR_STATE_PATCH))
	{ python3 scripts/port_trace.py sources $(FOUR_STATE_DIR)/source; \
	  printf '%s\n' $(abspath $(BENCH_FILES) tb/known_controls.sv); } > $(FOUR_STATE_DIR)/files.f
	python3 scripts/bench_runs.py --command "$(SIM_RUN) --top $(BENCH_TOP) -f $(abspath $(FOUR_STATE_DIR))/files.f" \
	  --workdir $(FOUR_STATE_DIR) --logs $(FOUR_STATE_DIR)/logs --jobs $(THREADS) --require-pass \
	  $(addprefix --select ,$(FOUR_STATE_RUNS)) \
	  --expect '^known controls: [1-9][0-9]* core edges and [1-9][0-9]* ring edges checked, 0 unknown$$'

# the same runs must fail on an RTL copy with the reset of one valid taken out
FOUR_STATE_CASE_DIR = $(SIM_DIR)/four_state_case

four-state-case:
	mkdir -p $(SIM_DIR)
	! $(MAKE) --no-print-directory four-state FOUR_STATE_PATCH=tests/cases/unreset_completion_valid.patch \
	  FOUR_STATE_DIR=$(FOUR_STATE_CASE_DIR) > $(SIM_DIR)/four_state_case.log 2>&1
	grep -E '^test=' $(SIM_DIR)/four_state_case.log
	grep -m 1 'unknown control output' $(FOUR_STATE_CASE_DIR)/logs/test=core_reset.log

# port traces of every bench run, from the RTL of FROZEN_COMMIT and from the
# working tree (with TRACE_PATCH applied to its copy), compared edge by edge
FROZEN_COMMIT ?= 73ec268
TRACE_PATCH ?=
TRACE_DIR ?= $(SIM_DIR)/trace

# $(2): the bench files, $(3): events to record, $(4): the design description that names the runs
define trace_side
	python3 scripts/port_trace.py recorder --top $(TOP) --output $(1)/port_trace.sv $(3) \
	  $$(python3 scripts/port_trace.py sources $(1)/source)
	{ python3 scripts/port_trace.py sources $(1)/source; \
	  printf '%s\n' $(abspath $(or $(2),$(BENCH_FILES)) $(1)/port_trace.sv); } > $(1)/files.f
	python3 scripts/bench_runs.py --command "$(SIM_RUN) --top $(BENCH_TOP) -f $(abspath $(1))/files.f" \
	  --workdir $(1) --logs $(1)/logs --trace $(1)/traces --jobs $(THREADS) --design $(or $(4),design.json)
endef

trace-compare:
	rm -rf $(TRACE_DIR)
	mkdir -p $(TRACE_DIR)/frozen/source
	git rev-parse --verify '$(FROZEN_COMMIT)^{commit}' > $(TRACE_DIR)/frozen/commit
	git archive $$(cat $(TRACE_DIR)/frozen/commit) | tar -x -C $(TRACE_DIR)/frozen/source
	$(call rtl_copy,$(TRACE_DIR)/current/source,$(TRACE_PATCH))
	$(call trace_side,$(TRACE_DIR)/frozen)
	$(call trace_side,$(TRACE_DIR)/current)
	@echo "frozen RTL $$(cat $(TRACE_DIR)/frozen/commit), against the working tree$(if $(TRACE_PATCH), with $(TRACE_PATCH))"
	python3 scripts/port_trace.py compare --design design.json $(TRACE_DIR)/frozen/traces $(TRACE_DIR)/current/traces

# the comparison must fail on a copy with BIRsp ready one cycle late
TRACE_CASE_DIR = $(SIM_DIR)/trace_case

trace-compare-case:
	mkdir -p $(SIM_DIR)
	! $(MAKE) --no-print-directory trace-compare TRACE_PATCH=tests/cases/late_birsp_ready.patch \
	  TRACE_DIR=$(TRACE_CASE_DIR) > $(SIM_DIR)/trace_case.log 2>&1
	grep -E '^(test=.*first difference|frozen RTL|[0-9]+ of)' $(SIM_DIR)/trace_case.log
	test "$$(grep -cE '^test=.*first difference at clk edge [0-9]+: m2s_birsp_ready ' $(SIM_DIR)/trace_case.log)" \
	  -eq "$$(python3 -c 'import json; print(len(json.load(open("design.json"))["bench"]["plusargs"]))')"

# the bench's credit check must fail when the memory controller keeps its queue over a core reset
CREDIT_CASE_DIR = $(SIM_DIR)/credit_case

credit-case:
	$(call rtl_copy,$(CREDIT_CASE_DIR)/source,)
	{ python3 scripts/port_trace.py sources $(CREDIT_CASE_DIR)/source; \
	  printf '%s\n' $(abspath $(BENCH_FILES)); } > $(CREDIT_CASE_DIR)/files.f
	cd $(CREDIT_CASE_DIR) && ! $(SIM_RUN) --top $(BENCH_TOP) -f files.f +test=core_reset +keep_mc_over_reset \
	  +period_ns=1.176 > run.log 2>&1
	grep -m 1 'more than its 16 places' $(CREDIT_CASE_DIR)/run.log

# The directory ECC bench, the sign-off's extra bench, on a copy of the RTL with
# DIRECTORY_ECC_PATCH applied, at this build's period. Its top, files and arguments are
# those of [[extra_bench]] in the sign-off settings.
DIRECTORY_ECC_PATCH ?=
DIRECTORY_ECC_DIR ?= $(SIM_DIR)/directory_ecc
EXTRA_BENCH = $(shell python3 -c 'import tomllib; \
  bench = tomllib.load(open("signoff/$(TOP)_settings.toml", "rb"))["extra_bench"][0]; print($(1))')

directory-ecc:
	$(call rtl_copy,$(DIRECTORY_ECC_DIR)/source,$(DIRECTORY_ECC_PATCH))
	{ python3 scripts/port_trace.py sources $(DIRECTORY_ECC_DIR)/source; \
	  printf '%s\n' $(abspath $(call EXTRA_BENCH," ".join(bench["files"]))); } > $(DIRECTORY_ECC_DIR)/files.f
	cd $(DIRECTORY_ECC_DIR) && $(SIM_RUN) --top $(call EXTRA_BENCH,bench["top"]) -f files.f \
	  $(call EXTRA_BENCH," ".join(bench["plusargs"])) +period_ns=$(CORE_PERIOD_NS) > run.log 2>&1; \
	  status=$$?; grep -E '^(run|ERROR|checked|BENCH)' run.log; \
	  test $$status -eq 0 && test "$$(tail -n 1 run.log)" = "BENCH PASS"

# the same run must fail on a copy with an OR in place of one XOR of the syndrome, on
# clean entries, which the main bench passes
DIRECTORY_ECC_CASE_DIR = $(SIM_DIR)/directory_ecc_case

directory-ecc-case:
	mkdir -p $(SIM_DIR)
	! $(MAKE) --no-print-directory directory-ecc DIRECTORY_ECC_PATCH=tests/cases/syndrome_or.patch \
	  DIRECTORY_ECC_DIR=$(DIRECTORY_ECC_CASE_DIR) > $(SIM_DIR)/directory_ecc_case.log 2>&1
	grep -m 1 '^ERROR .*: clean entries installed, SEC_COUNT: ' $(DIRECTORY_ECC_CASE_DIR)/run.log

# The directory ECC bench on every fault that puts an OR in place of one XOR of the
# SEC-DED encoder or decoder, outside CI. Each must make the run fail with BENCH FAIL;
# a run that ends otherwise stops the target.
XOR_FAULTS_DIR = $(SIM_DIR)/xor_faults
XOR_FAULT_SOURCES = rtl/secded_decode.v rtl/secded_encode.v

directory-ecc-xor-faults:
	rm -rf $(XOR_FAULTS_DIR)
	python3 scripts/xor_faults.py --output $(XOR_FAULTS_DIR)/patches $(XOR_FAULT_SOURCES)
	ls $(XOR_FAULTS_DIR)/patches | sed 's/\.patch$$//' | xargs -P $(THREADS) -I NAME sh -c \
	  '$(MAKE) --no-print-directory directory-ecc DIRECTORY_ECC_PATCH=$(XOR_FAULTS_DIR)/patches/NAME.patch \
	    DIRECTORY_ECC_DIR=$(XOR_FAULTS_DIR)/NAME > $(XOR_FAULTS_DIR)/NAME.log 2>&1; \
	  if grep -q "^BENCH PASS$$" $(XOR_FAULTS_DIR)/NAME/run.log; then echo "missed NAME"; \
	  elif grep -q "^BENCH FAIL" $(XOR_FAULTS_DIR)/NAME/run.log; then echo "caught NAME"; \
	  else echo "error NAME"; fi' | sort > $(XOR_FAULTS_DIR)/summary
	cat $(XOR_FAULTS_DIR)/summary
	@echo "$$(grep -c '^caught' $(XOR_FAULTS_DIR)/summary) caught, $$(grep -c '^missed' $(XOR_FAULTS_DIR)/summary) missed," \
	  "$$(grep -c '^error' $(XOR_FAULTS_DIR)/summary) not run, of $$(ls $(XOR_FAULTS_DIR)/patches | wc -l) faults"
	! grep -q '^error' $(XOR_FAULTS_DIR)/summary

# The ECO revision's bench on the frozen RTL and on the patched copy. A run may differ
# only from the first cycle in which the reserve refuses a candidate.
ECO_TRACE_DIR = $(SIM_DIR)/eco_trace
ECO_TRACE_SOURCE ?= $(BUILD)/eco/source
ECO_TRACE_EVENT = reserve_refusal=u_tracker.candidate_valid & u_tracker.reserve_refuse
ECO_BENCH_FILES = $(addprefix $(ECO_TRACE_SOURCE)/,$(shell python3 -c \
  'import json; print(" ".join(json.load(open("$(ECO_TRACE_SOURCE)/design.json"))["bench"]["files"]))' 2>/dev/null))

eco-trace-compare: $(ECO_TRACE_SOURCE)/design.json
	rm -rf $(ECO_TRACE_DIR)
	mkdir -p $(ECO_TRACE_DIR)/frozen/source $(ECO_TRACE_DIR)/eco/source
	git rev-parse --verify '$(FROZEN_COMMIT)^{commit}' > $(ECO_TRACE_DIR)/frozen/commit
	git archive $$(cat $(ECO_TRACE_DIR)/frozen/commit) | tar -x -C $(ECO_TRACE_DIR)/frozen/source
	cd $(ECO_TRACE_SOURCE) && cp --parents design.json $$(python3 -c \
	  'import json; print(" ".join(json.load(open("design.json"))["files"]))') $(abspath $(ECO_TRACE_DIR))/eco/source/
	$(call trace_side,$(ECO_TRACE_DIR)/frozen,$(ECO_BENCH_FILES),,$(ECO_TRACE_SOURCE)/design.json)
	$(call trace_side,$(ECO_TRACE_DIR)/eco,$(ECO_BENCH_FILES),--event '$(ECO_TRACE_EVENT)',$(ECO_TRACE_SOURCE)/design.json)
	@echo "frozen RTL $$(cat $(ECO_TRACE_DIR)/frozen/commit), against the ECO revision"
	python3 scripts/port_trace.py compare --design $(ECO_TRACE_SOURCE)/design.json --after-event reserve_refusal \
	  $(ECO_TRACE_DIR)/frozen/traces $(ECO_TRACE_DIR)/eco/traces

# The fixed revision against the ECO revision on the ECO bench, with RESERVE_CONTROL at 0,
# and against the frozen RTL on the base bench, with the register forced to 1 from time
# zero, so before the first request and through every reset. Both must be alike apart
# from the responses to ring accesses of 0x09.
FIX_TRACE_DIR ?= $(SIM_DIR)/fix_trace
FIX_TRACE_SOURCE ?= $(BUILD)/eco_fix/source
FIX_TRACE_FORCE = u_ring_node.u_registers.reserve_control=1'b1
FIX_TRACE_COMPARE = python3 scripts/port_trace.py compare --ignore-response-address 09

define copy_rtl_of
	cd $(1) && cp --parents design.json $$(python3 -c \
	  'import json; print(" ".join(json.load(open("design.json"))["files"]))') $(abspath $(2))/
endef

fix-trace-compare: $(ECO_TRACE_SOURCE)/design.json $(FIX_TRACE_SOURCE)/design.json
	rm -rf $(FIX_TRACE_DIR)
	mkdir -p $(addprefix $(FIX_TRACE_DIR)/,eco/source fix/source frozen/source fix_set/source)
	git rev-parse --verify '$(FROZEN_COMMIT)^{commit}' > $(FIX_TRACE_DIR)/frozen/commit
	git archive $$(cat $(FIX_TRACE_DIR)/frozen/commit) | tar -x -C $(FIX_TRACE_DIR)/frozen/source
	$(call copy_rtl_of,$(ECO_TRACE_SOURCE),$(FIX_TRACE_DIR)/eco/source)
	$(call copy_rtl_of,$(FIX_TRACE_SOURCE),$(FIX_TRACE_DIR)/fix/source)
	$(call copy_rtl_of,$(FIX_TRACE_SOURCE),$(FIX_TRACE_DIR)/fix_set/source)
	$(call trace_side,$(FIX_TRACE_DIR)/eco,$(ECO_BENCH_FILES),,$(ECO_TRACE_SOURCE)/design.json)
	$(call trace_side,$(FIX_TRACE_DIR)/fix,$(ECO_BENCH_FILES),,$(ECO_TRACE_SOURCE)/design.json)
	$(call trace_side,$(FIX_TRACE_DIR)/frozen)
	$(call trace_side,$(FIX_TRACE_DIR)/fix_set,,--force "$(FIX_TRACE_FORCE)")
	@status=0; \
	echo "ECO revision against the fixed revision with the bit at 0, on the ECO bench"; \
	$(FIX_TRACE_COMPARE) --design $(ECO_TRACE_SOURCE)/design.json $(FIX_TRACE_DIR)/eco/traces $(FIX_TRACE_DIR)/fix/traces \
	  || status=1; \
	echo "frozen RTL $$(cat $(FIX_TRACE_DIR)/frozen/commit) against the fixed revision with the bit at 1, on the base bench"; \
	$(FIX_TRACE_COMPARE) --design design.json $(FIX_TRACE_DIR)/frozen/traces $(FIX_TRACE_DIR)/fix_set/traces || status=1; \
	exit $$status

# Both comparisons must fail, in every run, on a copy of the fixed revision whose BIRsp
# ready rises one cycle late.
FIX_TRACE_CASE_DIR = $(SIM_DIR)/fix_trace_case

fix-trace-compare-case: $(FIX_TRACE_SOURCE)/design.json
	rm -rf $(FIX_TRACE_CASE_DIR)
	mkdir -p $(FIX_TRACE_CASE_DIR)/source
	cp -r $(FIX_TRACE_SOURCE)/. $(FIX_TRACE_CASE_DIR)/source/
	patch -p1 --batch --no-backup-if-mismatch -d $(FIX_TRACE_CASE_DIR)/source < tests/cases/late_birsp_ready.patch
	! $(MAKE) --no-print-directory fix-trace-compare FIX_TRACE_SOURCE=$(FIX_TRACE_CASE_DIR)/source \
	  FIX_TRACE_DIR=$(FIX_TRACE_CASE_DIR)/trace > $(FIX_TRACE_CASE_DIR)/make.log 2>&1
	grep -E '^(test=.*first difference|[0-9]+ of)' $(FIX_TRACE_CASE_DIR)/make.log
	runs=$$(python3 -c 'import json; print(len(json.load(open("$(ECO_TRACE_SOURCE)/design.json"))["bench"]["plusargs"]) \
	  + len(json.load(open("design.json"))["bench"]["plusargs"]))'); \
	  test "$$(grep -cE '^test=.*first difference at clk edge [0-9]+: m2s_birsp_ready ' $(FIX_TRACE_CASE_DIR)/make.log)" \
	  -eq "$$runs"

