# ECO revisions on a signed-off layout
# ECO names the change and its build folder: eco, the reserve change made on the base, or
# eco_fix, the reserve disable made on the ECO revision (make eco-fix-TARGET).
ECO ?= eco
ECO_DIR = $(BUILD)/$(ECO)
ECO_SOURCE = $(ECO_DIR)/source
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_RTL_PATCHES ?= eco/rtl.patch
ECO_START_DIR ?= $(FINAL_DIR)
ECO_STAGE ?= flow/eco.tcl
ECO_STAGE_INPUTS ?= $(ECO_SPARE_NETLIST) flow/eco.tcl flow/eco_common.tcl
ECO_START_CHECK ?=
HOLD_TARGET_PS ?= 0
ECO_COPIED = $(shell git ls-files Makefile '*.mk' design.json rtl tb tools flow constraints scripts signoff tests)
ECO_NETLIST = $(ECO_DIR)/synth/$(TOP).synth.v
ECO_SPARE_NETLIST = $(ECO_DIR)/spare/synth/$(TOP).synth.v
ECO_WIRING = python3 scripts/eco_wiring.py
ECO_ROUTE_DIR = $(ECO_DIR)/route
ECO_FINAL_DIR = $(ECO_DIR)/final
ECO_VIEWS_DIR = $(ECO_DIR)/views
ECO_SCAN_DIR = $(SIM_DIR)/$(ECO)_scan_shift

.PHONY: eco eco-source eco-synth eco-spare-synth eco-route eco-final eco-gds eco-views eco-scan-shift eco-check-wiring \
  eco-check-wiring-case

eco: eco-synth eco-gds eco-views

eco-source: $(ECO_DIR)/design.json

eco-synth: $(ECO_NETLIST)

eco-spare-synth: $(ECO_SPARE_NETLIST)

eco-route: $(ECO_ROUTE_DIR)/$(TOP).odb

eco-final: $(ECO_FINAL_DIR)/$(TOP).def

eco-gds: $(ECO_FINAL_DIR)/$(TOP).gds

eco-views: $(STAMPS)/$(ECO)_views.done

# patched copy of the committed sources, the patches applied in name order
$(STAMPS)/$(ECO)_source.sha: FORCE
	$(call content_stamp,$(ECO_COPIED) $(ECO_PATCHES),$(ECO_PATCHES))

$(ECO_SOURCE)/design.json: $(STAMPS)/$(ECO)_source.sha
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp --parents $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --batch --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	touch $@

# design description of the copy, with paths from the project root for the sign-off
$(ECO_DIR)/design.json: $(ECO_SOURCE)/design.json scripts/design_description.py
	python3 scripts/design_description.py --source $(ECO_SOURCE) $(if $(GRADE),--clock clk=$(CORE_PERIOD_NS) --sdc $(FUNC_SDC)) --output $@

# synthesis of the patched RTL by the copy's own rules, with its stamps under $(ECO_DIR)
$(ECO_NETLIST): $(ECO_SOURCE)/design.json FORCE
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) BUILD=$(abspath $(ECO_DIR)) THREADS=$(THREADS) GRADE=$(GRADE) synth

# The patched RTL mapped onto the kinds of spare cell alone, whose changed cones the
# ECO stage binds to the spares of the base.
SPARE_KINDS = $(addsuffix _ASAP7_75t_L,INVx1 INVx2 BUFx2 NAND2x1 NAND3x1 NOR2x1 NOR3x1 AOI21x1 AOI22x1 OAI21x1 \
  OAI22x1 TIEHIx1 TIELOx1)

$(ECO_SPARE_NETLIST): $(ECO_SOURCE)/design.json FORCE
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) BUILD=$(abspath $(ECO_DIR))/spare THREADS=$(THREADS) GRADE=$(GRADE) \
	  SYNTH_CELLS="$(SPARE_KINDS)" synth

# the change bound to spares of the final database, with the wiring of the nets whose pins changed taken off
$(STAMPS)/$(ECO)_bind.sha: $(ECO_START_DIR)/$(TOP).def $(ECO_STAGE_INPUTS) FORCE
	$(call content_stamp,$(ECO_START_DIR)/$(TOP).odb $(ECO_STAGE_INPUTS),\
	  $(PNR) $(PLATFORM_DIR) threads=$(THREADS) hold=$(HOLD_TARGET_PS))

$(ECO_ROUTE_DIR)/eco.def: $(STAMPS)/$(ECO)_bind.sha
	@mkdir -p $(ECO_ROUTE_DIR)
	$(ECO_START_CHECK)
	$(PNR_ENV) $(MODE_SDC) START_DB=$(ECO_START_DIR)/$(TOP).odb ECO_NETLIST=$(ECO_SPARE_NETLIST) \
	  HOLD_TARGET_PS=$(HOLD_TARGET_PS) RESULTS=$(ECO_ROUTE_DIR) \
	  $(PNR) $(ECO_STAGE) > $(ECO_ROUTE_DIR)/eco.log 2>&1 || { tail -n 30 $(ECO_ROUTE_DIR)/eco.log; exit 1; }
	@grep -h '^$(ECO): ' $(ECO_ROUTE_DIR)/eco.log

# The changed nets are routed alone, every other net held as special wiring, and their
# wiring is spliced into the bound layout. Nothing else may differ from the base.
$(STAMPS)/$(ECO)_route.sha: $(ECO_ROUTE_DIR)/eco.def FORCE
	$(call content_stamp,$(ECO_ROUTE_DIR)/eco.def $(ECO_ROUTE_DIR)/changed_nets.txt $(ECO_START_DIR)/$(TOP).def \
	  scripts/eco_wiring.py flow/eco_route.tcl flow/eco_load.tcl flow/libraries.tcl flow/corners.tcl $(CONSTRAINTS),\
	  $(PNR) $(PLATFORM_DIR) threads=$(THREADS))

$(ECO_ROUTE_DIR)/$(TOP).odb: $(STAMPS)/$(ECO)_route.sha
	$(PNR_ENV) $(ECO_WIRING) hold --def $(ECO_ROUTE_DIR)/eco.def --changed $(ECO_ROUTE_DIR)/changed_nets.txt \
	  --out $(ECO_ROUTE_DIR)/scratch.def
	$(PNR_ENV) $(MODE_SDC) SCRATCH_DEF=$(ECO_ROUTE_DIR)/scratch.def RESULTS=$(ECO_ROUTE_DIR)/scratch $(PNR) flow/eco_route.tcl \
	  > $(ECO_ROUTE_DIR)/eco_route.log 2>&1 || { tail -n 30 $(ECO_ROUTE_DIR)/eco_route.log; exit 1; }
	@grep -h '^eco_route: ' $(ECO_ROUTE_DIR)/eco_route.log
	$(ECO_WIRING) splice --def $(ECO_ROUTE_DIR)/eco.def --routed $(ECO_ROUTE_DIR)/scratch/routed.def \
	  --changed $(ECO_ROUTE_DIR)/changed_nets.txt --out $(ECO_ROUTE_DIR)/spliced.def
	$(ECO_WIRING) check --base $(ECO_START_DIR)/$(TOP).def --def $(ECO_ROUTE_DIR)/spliced.def \
	  --changed $(ECO_ROUTE_DIR)/changed_nets.txt
	$(PNR_ENV) $(MODE_SDC) SPLICED_DEF=$(ECO_ROUTE_DIR)/spliced.def SPARES_REPORT=$(ECO_ROUTE_DIR)/reports/spares.rpt \
	  RESULTS=$(ECO_ROUTE_DIR) $(PNR) flow/eco_load.tcl \
	  > $(ECO_ROUTE_DIR)/eco_load.log 2>&1 || { tail -n 30 $(ECO_ROUTE_DIR)/eco_load.log; exit 1; }
	@grep -h '^eco: ' $(ECO_ROUTE_DIR)/eco_load.log

# fill, final database and extracted timing, as for the base
$(STAMPS)/$(ECO)_final.sha: $(ECO_ROUTE_DIR)/$(TOP).odb FORCE
	$(call content_stamp,$(ECO_ROUTE_DIR)/$(TOP).odb flow/finish.tcl flow/loop_report.tcl flow/corners.tcl $(CONSTRAINTS),$(PNR) $(PLATFORM_DIR))

$(ECO_FINAL_DIR)/$(TOP).def: $(STAMPS)/$(ECO)_final.sha
	@mkdir -p $(ECO_FINAL_DIR)
	$(PNR_ENV) $(MODE_SDC) ROUTED_DB=$(ECO_ROUTE_DIR)/$(TOP).odb RESULTS=$(ECO_FINAL_DIR) $(PNR) flow/finish.tcl \
	  > $(ECO_FINAL_DIR)/finish.log 2>&1 || { tail -n 30 $(ECO_FINAL_DIR)/finish.log; exit 1; }
	@grep -h '^final: ' $(ECO_FINAL_DIR)/finish.log

$(STAMPS)/$(ECO)_gds.sha: $(ECO_FINAL_DIR)/$(TOP).def FORCE
	$(call content_stamp,$(ECO_FINAL_DIR)/$(TOP).def flow/gds.py,$(shell klayout -v 2>/dev/null) $(PLATFORM_DIR))

$(ECO_FINAL_DIR)/$(TOP).gds: $(STAMPS)/$(ECO)_gds.sha
	PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=$(TOP) DEF=$(ECO_FINAL_DIR)/$(TOP).def GDS=$@.next \
	  $(GDS_PYTHON) flow/gds.py > $(ECO_FINAL_DIR)/gds.log 2>&1 || { tail -n 30 $(ECO_FINAL_DIR)/gds.log; exit 1; }
	mv -f $@.next $@
	@grep -h '^gds: ' $(ECO_FINAL_DIR)/gds.log

$(STAMPS)/$(ECO)_views.sha: $(ECO_FINAL_DIR)/$(TOP).def FORCE
	$(call content_stamp,$(ECO_FINAL_DIR)/$(TOP).odb flow/views.tcl $(CONSTRAINTS),$(PNR) $(PLATFORM_DIR))

$(STAMPS)/$(ECO)_views.done: $(STAMPS)/$(ECO)_views.sha
	@mkdir -p $(ECO_VIEWS_DIR)
	rm -f $@
	for view in common slow fast; do \
	  $(PNR_ENV) $(MODE_SDC) VIEW=$$view FINAL_DB=$(ECO_FINAL_DIR)/$(TOP).odb RESULTS=$(ECO_VIEWS_DIR) $(PNR) flow/views.tcl \
	    > $(ECO_VIEWS_DIR)/$$view.log 2>&1 || { tail -n 30 $(ECO_VIEWS_DIR)/$$view.log; exit 1; }; \
	done
	@ls $(ECO_VIEWS_DIR) | grep -v '\.log$$'
	touch $@

# the final layout's wiring against the base's, the changed nets aside
eco-check-wiring: $(ECO_FINAL_DIR)/$(TOP).def
	$(ECO_WIRING) check --base $(ECO_START_DIR)/$(TOP).def --def $(ECO_FINAL_DIR)/$(TOP).def \
	  --changed $(ECO_ROUTE_DIR)/changed_nets.txt

# The check must fail on a copy of the final layout with one M2 segment of a held net
# moved up one track, and name that net.
ECO_WIRING_CASE_DIR = $(ECO_DIR)/wiring_case

eco-check-wiring-case: $(ECO_FINAL_DIR)/$(TOP).def
	@mkdir -p $(ECO_WIRING_CASE_DIR)
	python3 tests/cases/shifted_held_wire.py $(ECO_FINAL_DIR)/$(TOP).def $(ECO_WIRING_CASE_DIR)/shifted.def \
	  $(ECO_ROUTE_DIR)/changed_nets.txt > $(ECO_WIRING_CASE_DIR)/check.log
	! $(ECO_WIRING) check --base $(ECO_START_DIR)/$(TOP).def --def $(ECO_WIRING_CASE_DIR)/shifted.def \
	  --changed $(ECO_ROUTE_DIR)/changed_nets.txt >> $(ECO_WIRING_CASE_DIR)/check.log 2>&1
	grep -E '^(shifted|wiring|differ): ' $(ECO_WIRING_CASE_DIR)/check.log
	net=$$(sed -n 's/^shifted: //p' $(ECO_WIRING_CASE_DIR)/check.log); \
	  test -n "$$net" && grep -qF "differ: $$net: " $(ECO_WIRING_CASE_DIR)/check.log
	rm -f $(ECO_WIRING_CASE_DIR)/shifted.def

# scan shift through the chains of the ECO netlist, with the lengths that the ECO stage reports
eco-scan-shift: $(ECO_FINAL_DIR)/$(TOP).def
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_FINAL_DIR)/$(TOP).v \
	  SCAN_REPORT=$(ECO_ROUTE_DIR)/eco.log SCAN_DIR=$(ECO_SCAN_DIR)

# the own checks of the base, run on the ECO revision
ECO_CHECK_DIR = $(ECO_DIR)/checks
ECO_TRACE_CASE_DIR = $(SIM_DIR)/eco_trace_case

.PHONY: eco-project-checks eco-check-clock-tree eco-check-vt-share eco-check-clock-gating eco-four-state \
  eco-trace-compare-case

eco-check-clock-tree: $(ECO_FINAL_DIR)/$(TOP).def
	@mkdir -p $(ECO_CHECK_DIR)
	$(PNR_ENV) FINAL_DEF=$(ECO_FINAL_DIR)/$(TOP).def SPEF=$(ECO_FINAL_DIR)/$(TOP).spef FUNC_SDC=$(FUNC_SDC) \
	  $(OPENROAD) -no_splash -exit scripts/check_clock_tree.tcl > $(ECO_CHECK_DIR)/clock_tree.log 2>&1; status=$$?; \
	  grep -E '^(pass|fail|info) ' $(ECO_CHECK_DIR)/clock_tree.log; test $$status -eq 0

eco-check-vt-share: $(ECO_FINAL_DIR)/$(TOP).def
	@mkdir -p $(ECO_CHECK_DIR)
	$(PNR_ENV) FINAL_DEF=$(ECO_FINAL_DIR)/$(TOP).def $(OPENROAD) -no_splash -exit scripts/check_vt_share.tcl \
	  > $(ECO_CHECK_DIR)/vt_share.log 2>&1; status=$$?; \
	  grep -E '^(pass|fail|info) ' $(ECO_CHECK_DIR)/vt_share.log; test $$status -eq 0

eco-check-clock-gating: $(ECO_FINAL_DIR)/$(TOP).def
	@mkdir -p $(ECO_CHECK_DIR)
	MODE=check NETLIST=$(ECO_FINAL_DIR)/$(TOP).v EXPECTED=$(CLOCK_GATING_LIST) $(CHECK_CLOCK_GATING) \
	  > $(ECO_CHECK_DIR)/clock_gating.log 2>&1; status=$$?; \
	  grep -E '^(pass|fail|info) ' $(ECO_CHECK_DIR)/clock_gating.log; test $$status -eq 0

eco-four-state:
	$(MAKE) --no-print-directory four-state FOUR_STATE_PATCH="$(ECO_RTL_PATCHES)" FOUR_STATE_DIR=$(SIM_DIR)/$(ECO)_four_state

# The comparison must fail on a copy of the ECO revision whose BIRsp ready rises one
# cycle late, every run before its first refusal by the reserve.
eco-trace-compare-case: $(ECO_SOURCE)/design.json
	rm -rf $(ECO_TRACE_CASE_DIR)
	mkdir -p $(ECO_TRACE_CASE_DIR)/source
	cp -r $(ECO_SOURCE)/. $(ECO_TRACE_CASE_DIR)/source/
	patch -p1 --batch --no-backup-if-mismatch -d $(ECO_TRACE_CASE_DIR)/source < tests/cases/late_birsp_ready.patch
	! $(MAKE) --no-print-directory eco-trace-compare ECO_TRACE_SOURCE=$(ECO_TRACE_CASE_DIR)/source \
	  ECO_TRACE_DIR=$(ECO_TRACE_CASE_DIR)/trace > $(ECO_TRACE_CASE_DIR)/make.log 2>&1
	grep -E '^(test=.*first difference|[0-9]+ of)' $(ECO_TRACE_CASE_DIR)/make.log
	grep -q '^0 of [0-9]* runs alike, 0 differ only after' $(ECO_TRACE_CASE_DIR)/make.log
	test "$$(grep -cE '^test=.*first difference at clk edge [0-9]+: m2s_birsp_ready ' \
	  $(ECO_TRACE_CASE_DIR)/make.log)" -eq "$$(python3 -c \
	  'import json; print(len(json.load(open("$(ECO_SOURCE)/design.json"))["bench"]["plusargs"]))')"

# the runs on the ECO RTL are shared by the grades and run with the 850 MHz design
ECO_RTL_CHECKS ?= eco-four-state eco-trace-compare eco-trace-compare-case

eco-project-checks: eco-check-wiring eco-check-wiring-case eco-check-clock-tree eco-check-vt-share eco-check-clock-gating \
  $(if $(GRADE),,$(ECO_RTL_CHECKS)) \
  $(ECO_FINAL_DIR)/$(TOP).def
	$(MAKE) --no-print-directory eco-scan-shift
	$(MAKE) --no-print-directory scan-shift-case SCAN_NETLIST=$(ECO_FINAL_DIR)/$(TOP).v \
	  SCAN_REPORT=$(ECO_ROUTE_DIR)/eco.log SCAN_CASE_DIR=$(SIM_DIR)/$(ECO)_scan_shift_case

# The reserve disable, made on the ECO revision of the same grade with its own stage. Its
# start must be the ECO revision of release 1.2, which the committed digests describe.
GRADE_NAME = $(or $(GRADE),850mhz)
RELEASE_DIGESTS = eco/release-1.2.digests
LAYOUT_DIGEST = python3 scripts/layout_digest.py check --digests $(RELEASE_DIGESTS) --grade $(GRADE_NAME)
FIX_PATCHES = $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco/reserve_disable/*.patch))
ECO_FIX_VARS = ECO=eco_fix ECO_START_DIR=$(BUILD)/eco/final ECO_STAGE=flow/eco_fix.tcl \
  ECO_STAGE_INPUTS="flow/eco_fix.tcl flow/eco_common.tcl flow/corners.tcl $(sort $(FUNC_SDC) constraints/func.sdc) $(RELEASE_DIGESTS) scripts/layout_digest.py" \
  ECO_PATCHES="$(FIX_PATCHES)" ECO_RTL_PATCHES="eco/rtl.patch eco/reserve_disable/rtl.patch" \
  ECO_START_CHECK='$(LAYOUT_DIGEST) --def $$(ECO_START_DIR)/$(TOP).def --item base_layers --item wiring' \
  ECO_RTL_CHECKS="eco-four-state fix-trace-compare fix-trace-compare-case"

.PHONY: eco-fix digest-check digest-case eco-fix-hold-case

eco-fix: eco-fix-synth eco-fix-gds eco-fix-views

# every target of the ECO revision, made for the fix: eco-fix-final, eco-fix-project-checks and so on
eco-fix-%: FORCE
	$(if $(filter source synth four-state,$*),,$(MAKE) --no-print-directory eco-final)
	$(MAKE) --no-print-directory $(ECO_FIX_VARS) eco-$*

# The rebuilt base and ECO revision against the digests of release 1.2
digest-check: $(FINAL_DIR)/$(TOP).def $(ECO_FINAL_DIR)/$(TOP).def
	$(LAYOUT_DIGEST) --def $(FINAL_DIR)/$(TOP).def --item base_layers
	$(LAYOUT_DIGEST) --def $(ECO_FINAL_DIR)/$(TOP).def --item base_layers --item wiring

# The fix's stage must stop before it binds anything on a start that differs from release
# 1.2: a copy of the ECO revision with one cell moved by a site.
DIGEST_CASE_DIR = $(BUILD)/eco_fix_start_case

digest-case: $(ECO_FINAL_DIR)/$(TOP).def
	rm -rf $(DIGEST_CASE_DIR)
	mkdir -p $(DIGEST_CASE_DIR)/start
	python3 tests/cases/moved_cell.py $(ECO_FINAL_DIR)/$(TOP).def $(DIGEST_CASE_DIR)/start/$(TOP).def \
	  > $(DIGEST_CASE_DIR)/check.log
	ln -s $(abspath $(ECO_FINAL_DIR)/$(TOP).odb) $(DIGEST_CASE_DIR)/start/$(TOP).odb
	! $(MAKE) --no-print-directory $(ECO_FIX_VARS) ECO=eco_fix_start_case ECO_START_DIR=$(DIGEST_CASE_DIR)/start \
	  eco-route >> $(DIGEST_CASE_DIR)/check.log 2>&1
	grep -E '^(moved|digest|START DIFFERS)' $(DIGEST_CASE_DIR)/check.log
	grep -q '^START DIFFERS FROM RELEASE 1.2: .*: base_layers$$' $(DIGEST_CASE_DIR)/check.log
	grep -q 'wiring matches release 1.2' $(DIGEST_CASE_DIR)/check.log
	test ! -e $(DIGEST_CASE_DIR)/route/eco.log
	rm -f $(DIGEST_CASE_DIR)/start/$(TOP).def

# The fix's hold step must bind a spare delay cell where a new path misses a target raised
# above the worst new path's slack, and meet that target once the cell is in.
HOLD_CASE_DIR = $(BUILD)/eco_fix_hold_case
HOLD_CASE_TARGET_PS = 30

eco-fix-hold-case: $(ECO_FINAL_DIR)/$(TOP).def
	rm -rf $(HOLD_CASE_DIR)
	mkdir -p $(HOLD_CASE_DIR)
	$(PNR_ENV) $(MODE_SDC) START_DB=$(ECO_FINAL_DIR)/$(TOP).odb HOLD_TARGET_PS=$(HOLD_CASE_TARGET_PS) \
	  RESULTS=$(HOLD_CASE_DIR) $(PNR) flow/eco_fix.tcl > $(HOLD_CASE_DIR)/eco.log 2>&1 \
	  || { tail -n 30 $(HOLD_CASE_DIR)/eco.log; exit 1; }
	grep -E '^eco_fix: (hold at|[0-9]+ delay cells)' $(HOLD_CASE_DIR)/eco.log
	grep -qE '^eco_fix: hold at .* below $(HOLD_CASE_TARGET_PS).0 ps: delay cell spare_\S+ bound' $(HOLD_CASE_DIR)/eco.log
	grep -qE '^eco_fix: [1-9][0-9]* delay cells bound, worst hold of a new path before routing' $(HOLD_CASE_DIR)/eco.log
	rm -f $(HOLD_CASE_DIR)/eco.def $(HOLD_CASE_DIR)/start.spef

