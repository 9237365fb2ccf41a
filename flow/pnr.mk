PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PNR_NETLIST ?= $(SYNTH_NETLIST)
PNR_SDC ?= $(FUNC_SDC)
FLOORPLAN_DIR = $(BUILD)/floorplan
PLACE_DIR = $(BUILD)/place
FINAL_DIR = $(BUILD)/final
PICTURE = $(BUILD)/picture/$(TOP).png
CHECK_FLOORPLAN_DIR = $(BUILD)/check_floorplan
PNR_ENV = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS)
OPENROAD ?= openroad

.PHONY: floorplan place picture check-floorplan check-floorplan-case

floorplan: $(FLOORPLAN_DIR)/$(TOP).odb

place: $(PLACE_DIR)/$(TOP).odb

picture: $(PICTURE)

check-floorplan: $(STAMPS)/check_floorplan.passed

# floorplan, scan swap, power grid and pins
# a grade takes its pins from the floorplan of the 850 MHz base
PIN_DEF = $(if $(GRADE),$(BASE_BUILD)/floorplan/$(TOP).def)

$(STAMPS)/floorplan.sha: $(PNR_NETLIST) $(PIN_DEF) FORCE
	$(call content_stamp,$(PNR_NETLIST) $(PIN_DEF) flow/floorplan.tcl flow/libraries.tcl flow/scan_swap.tcl flow/pdn.tcl,\
	  $(PNR) $(PLATFORM_DIR))

$(FLOORPLAN_DIR)/$(TOP).odb: $(STAMPS)/floorplan.sha
	@mkdir -p $(FLOORPLAN_DIR)
	$(PNR_ENV) NETLIST=$(PNR_NETLIST) PIN_DEF=$(PIN_DEF) RESULTS=$(FLOORPLAN_DIR) $(PNR) flow/floorplan.tcl \
	  > $(FLOORPLAN_DIR)/floorplan.log 2>&1 || { tail -n 30 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }
	@grep '^floorplan:' $(FLOORPLAN_DIR)/floorplan.log

# timing-driven placement with the scan chains, repair and reports
$(STAMPS)/place.sha: $(FLOORPLAN_DIR)/$(TOP).odb FORCE
	$(call content_stamp,$(FLOORPLAN_DIR)/$(TOP).odb flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/libraries.tcl $(CONSTRAINTS),\
	  $(PNR) $(PLATFORM_DIR) $(PNR_SDC))

$(PLACE_DIR)/$(TOP).odb: $(STAMPS)/place.sha
	@mkdir -p $(PLACE_DIR)
	$(PNR_ENV) FLOORPLAN_DB=$(FLOORPLAN_DIR)/$(TOP).odb SDC="$(PNR_SDC)" RESULTS=$(PLACE_DIR) $(PNR) flow/place.tcl \
	  > $(PLACE_DIR)/place.log 2>&1 || { tail -n 30 $(PLACE_DIR)/place.log; exit 1; }
	@grep -h '^place:' $(PLACE_DIR)/place.log

# a small picture of the routed layout
$(STAMPS)/picture.sha: $(FINAL_DIR)/$(TOP).def FORCE
	$(call content_stamp,$(FINAL_DIR)/$(TOP).def flow/picture.tcl,)

$(PICTURE): $(STAMPS)/picture.sha
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) \
	  DEF=$(FINAL_DIR)/$(TOP).def IMAGE=$(abspath $@) $(OPENROAD) -no_splash -exit flow/picture.tcl \
	  > $(@D)/picture.log 2>&1 || { tail -n 30 $(@D)/picture.log; exit 1; }

# the placed design held to the floorplan and scan targets
CHECK_FLOORPLAN = $(PNR_ENV) FLOORPLAN_DEF=$(FLOORPLAN_DIR)/$(TOP).def PLACED_DEF=$(PLACE_DIR)/$(TOP).def \
  FLOW_DIR=flow $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

$(STAMPS)/check_floorplan.sha: $(PLACE_DIR)/$(TOP).odb FORCE
	$(call content_stamp,$(FLOORPLAN_DIR)/$(TOP).def $(PLACE_DIR)/$(TOP).def scripts/check_floorplan.tcl flow/place.tcl,)

$(STAMPS)/check_floorplan.passed: $(STAMPS)/check_floorplan.sha
	@mkdir -p $(CHECK_FLOORPLAN_DIR)
	rm -f $@
	$(CHECK_FLOORPLAN) > $(CHECK_FLOORPLAN_DIR)/check.log 2>&1; status=$$?; \
	  grep -E '^(pass|fail|info) ' $(CHECK_FLOORPLAN_DIR)/check.log; test $$status -eq 0
	touch $@

# the check must fail on a pin moved to the wrong edge, and on that alone
check-floorplan-case: $(PLACE_DIR)/$(TOP).odb
	@mkdir -p $(CHECK_FLOORPLAN_DIR)
	tclsh tests/cases/wrong_pin_edge.tcl | cmp - tests/cases/wrong_pin_edge.def
	PATCH_DEF=tests/cases/wrong_pin_edge.def $(CHECK_FLOORPLAN) > $(CHECK_FLOORPLAN_DIR)/wrong_pin_edge.log 2>&1; \
	  status=$$?; grep -E '^fail ' $(CHECK_FLOORPLAN_DIR)/wrong_pin_edge.log; \
	  test $$status -ne 0 && grep -q '^fail pin_edges: .*m2s_req_valid on south' $(CHECK_FLOORPLAN_DIR)/wrong_pin_edge.log \
	  && test "$$(grep -c '^fail ' $(CHECK_FLOORPLAN_DIR)/wrong_pin_edge.log)" -eq 1

# the spare stage must stop on a cluster register that matches nothing
SPARE_CASE_DIR = $(BUILD)/spare_case

.PHONY: spare-case

spare-case: $(PLACE_DIR)/$(TOP).odb
	@mkdir -p $(SPARE_CASE_DIR)
	$(PNR_ENV) PLACED_DB=$(PLACE_DIR)/$(TOP).odb $(PNR) tests/cases/missing_spare_register.tcl \
	  > $(SPARE_CASE_DIR)/missing_register.log 2>&1; status=$$?; grep -h 'spares: ' $(SPARE_CASE_DIR)/missing_register.log; \
	  test $$status -ne 0 && grep -q 'spares: 0 cells match the register u_ring_node.u_registers.sticky_missing, not one' \
	  $(SPARE_CASE_DIR)/missing_register.log

# clock tree, routing, fill and the hand-off
CTS_DIR = $(BUILD)/cts
ROUTE_DIR = $(BUILD)/route
VIEWS_DIR = $(BUILD)/views
SIGNOFF_DIR = $(BUILD)/signoff
CHECK_CLOCK_TREE_DIR = $(BUILD)/check_clock_tree
CHECK_VT_SHARE_DIR = $(BUILD)/check_vt_share
MODE_SDC = FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC)
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
SIGNOFF_JOBS ?= 4
# --record writes the run's figures to runs/signoff.csv, for a run that is to be committed;
# RECORD names the configurations that take it, so that the others are compared with the record
SIGNOFF_FLAGS ?=
RECORD ?=

.PHONY: cts route final gds views check-clock-tree check-clock-tree-case check-vt-share check-vt-share-case \
  project-checks revisions-signoff signoff

cts: $(CTS_DIR)/$(TOP).odb

route: $(ROUTE_DIR)/$(TOP).odb

final: $(FINAL_DIR)/$(TOP).def

gds: $(FINAL_DIR)/$(TOP).gds

views: $(STAMPS)/views.done

check-clock-tree: $(STAMPS)/check_clock_tree.passed

check-vt-share: $(STAMPS)/check_vt_share.passed

# clock tree, SRAM clocks on the register tree, repair in both modes at both corners
$(STAMPS)/cts.sha: $(PLACE_DIR)/$(TOP).odb FORCE
	$(call content_stamp,$(PLACE_DIR)/$(TOP).odb flow/cts.tcl flow/scan_order.tcl flow/gate_skew.tcl flow/corners.tcl \
	  $(CONSTRAINTS),$(PNR) $(PLATFORM_DIR) gate_skew=$(GATE_SKEW))

$(CTS_DIR)/$(TOP).odb: $(STAMPS)/cts.sha
	@mkdir -p $(CTS_DIR)
	$(PNR_ENV) $(MODE_SDC) GATE_SKEW=$(GATE_SKEW) PLACED_DB=$(PLACE_DIR)/$(TOP).odb RESULTS=$(CTS_DIR) \
	  $(PNR) flow/cts.tcl \
	  > $(CTS_DIR)/cts.log 2>&1 || { tail -n 30 $(CTS_DIR)/cts.log; exit 1; }
	@grep -h '^cts: final' $(CTS_DIR)/cts.log

# global route with repair, decap fill, detailed route
$(STAMPS)/route.sha: $(CTS_DIR)/$(TOP).odb FORCE
	$(call content_stamp,$(CTS_DIR)/$(TOP).odb flow/route.tcl flow/corners.tcl $(CONSTRAINTS),$(PNR) $(PLATFORM_DIR))

$(ROUTE_DIR)/$(TOP).odb: $(STAMPS)/route.sha
	@mkdir -p $(ROUTE_DIR)
	$(PNR_ENV) $(MODE_SDC) CTS_DB=$(CTS_DIR)/$(TOP).odb RESULTS=$(ROUTE_DIR) $(PNR) flow/route.tcl \
	  > $(ROUTE_DIR)/route.log 2>&1 || { tail -n 30 $(ROUTE_DIR)/route.log; exit 1; }
	@grep -h '^route: \(repaired\|[0-9]\)' $(ROUTE_DIR)/route.log

# fill, final database, DEF, netlist and extracted timing
$(STAMPS)/final.sha: $(ROUTE_DIR)/$(TOP).odb FORCE
	$(call content_stamp,$(ROUTE_DIR)/$(TOP).odb flow/finish.tcl flow/loop_report.tcl scripts/cell_census.tcl flow/corners.tcl $(CONSTRAINTS),$(PNR) $(PLATFORM_DIR))

$(FINAL_DIR)/$(TOP).def: $(STAMPS)/final.sha
	@mkdir -p $(FINAL_DIR)
	$(PNR_ENV) $(MODE_SDC) ROUTED_DB=$(ROUTE_DIR)/$(TOP).odb RESULTS=$(FINAL_DIR) $(PNR) flow/finish.tcl \
	  > $(FINAL_DIR)/finish.log 2>&1 || { tail -n 30 $(FINAL_DIR)/finish.log; exit 1; }
	@grep -h '^final: ' $(FINAL_DIR)/finish.log
	$(PNR_ENV) FLOW_DIR=flow DB=$(FINAL_DIR)/$(TOP).odb $(PNR) scripts/cell_census.tcl > $(FINAL_DIR)/census.log 2>&1 \
	  || { tail -n 30 $(FINAL_DIR)/census.log; exit 1; }
	@grep -h '^census: ' $(FINAL_DIR)/census.log

# GDS from the final DEF and the library layouts
$(STAMPS)/gds.sha: $(FINAL_DIR)/$(TOP).def FORCE
	$(call content_stamp,$(FINAL_DIR)/$(TOP).def flow/gds.py,$(shell klayout -v 2>/dev/null) $(PLATFORM_DIR))

$(FINAL_DIR)/$(TOP).gds: $(STAMPS)/gds.sha
	PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=$(TOP) DEF=$(FINAL_DIR)/$(TOP).def GDS=$@.next \
	  $(GDS_PYTHON) flow/gds.py > $(FINAL_DIR)/gds.log 2>&1 || { tail -n 30 $(FINAL_DIR)/gds.log; exit 1; }
	mv -f $@.next $@
	@grep -h '^gds: ' $(FINAL_DIR)/gds.log

# hand-off views: each corner's Liberty and SPEF in a session of its own
$(STAMPS)/views.sha: $(FINAL_DIR)/$(TOP).def FORCE
	$(call content_stamp,$(FINAL_DIR)/$(TOP).odb flow/views.tcl $(CONSTRAINTS),$(PNR) $(PLATFORM_DIR))

$(STAMPS)/views.done: $(STAMPS)/views.sha
	@mkdir -p $(VIEWS_DIR)
	rm -f $@
	for view in common slow fast; do \
	  $(PNR_ENV) $(MODE_SDC) VIEW=$$view FINAL_DB=$(FINAL_DIR)/$(TOP).odb RESULTS=$(VIEWS_DIR) $(PNR) flow/views.tcl \
	    > $(VIEWS_DIR)/$$view.log 2>&1 || { tail -n 30 $(VIEWS_DIR)/$$view.log; exit 1; }; \
	done
	@ls $(VIEWS_DIR) | grep -v '\.log$$'
	touch $@

# insertion delay and skew of both clock trees on extracted parasitics
CHECK_CLOCK_TREE = $(PNR_ENV) FINAL_DEF=$(FINAL_DIR)/$(TOP).def SPEF=$(FINAL_DIR)/$(TOP).spef \
  FUNC_SDC=$(FUNC_SDC) $(OPENROAD) -no_splash -exit scripts/check_clock_tree.tcl

$(STAMPS)/check_clock_tree.sha: $(FINAL_DIR)/$(TOP).def FORCE
	$(call content_stamp,$(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).spef scripts/check_clock_tree.tcl $(CONSTRAINTS),)

$(STAMPS)/check_clock_tree.passed: $(STAMPS)/check_clock_tree.sha
	@mkdir -p $(CHECK_CLOCK_TREE_DIR)
	rm -f $@
	$(CHECK_CLOCK_TREE) > $(CHECK_CLOCK_TREE_DIR)/check.log 2>&1; status=$$?; \
	  grep -E '^(pass|fail|info) ' $(CHECK_CLOCK_TREE_DIR)/check.log; test $$status -eq 0
	touch $@

# the clock tree check must fail on core clock limits tightened below the tree, on both figures at both corners
check-clock-tree-case: $(FINAL_DIR)/$(TOP).def
	@mkdir -p $(CHECK_CLOCK_TREE_DIR)
	tclsh tests/cases/tight_clock_tree.tcl | cmp - tests/cases/tight_clock_tree.limits
	LIMITS=tests/cases/tight_clock_tree.limits $(CHECK_CLOCK_TREE) > $(CHECK_CLOCK_TREE_DIR)/tight.log 2>&1; \
	  status=$$?; grep -E '^fail ' $(CHECK_CLOCK_TREE_DIR)/tight.log; \
	  test $$status -ne 0 && test "$$(grep -c '^fail clk_' $(CHECK_CLOCK_TREE_DIR)/tight.log)" -eq 4 \
	  && test "$$(grep -c '^fail ' $(CHECK_CLOCK_TREE_DIR)/tight.log)" -eq 4

# share of SLVT cells in the final netlist
CHECK_VT_SHARE = $(PNR_ENV) FINAL_DEF=$(FINAL_DIR)/$(TOP).def $(OPENROAD) -no_splash -exit scripts/check_vt_share.tcl

$(STAMPS)/check_vt_share.sha: $(FINAL_DIR)/$(TOP).def FORCE
	$(call content_stamp,$(FINAL_DIR)/$(TOP).def scripts/check_vt_share.tcl,)

$(STAMPS)/check_vt_share.passed: $(STAMPS)/check_vt_share.sha
	@mkdir -p $(CHECK_VT_SHARE_DIR)
	rm -f $@
	$(CHECK_VT_SHARE) > $(CHECK_VT_SHARE_DIR)/check.log 2>&1; status=$$?; \
	  grep -E '^(pass|fail|info) ' $(CHECK_VT_SHARE_DIR)/check.log; test $$status -eq 0
	touch $@

# the share check must fail on a limit tightened below the netlist's share, and on that alone
check-vt-share-case: $(FINAL_DIR)/$(TOP).def
	@mkdir -p $(CHECK_VT_SHARE_DIR)
	tclsh tests/cases/tight_vt_share.tcl | cmp - tests/cases/tight_vt_share.limits
	LIMITS=tests/cases/tight_vt_share.limits $(CHECK_VT_SHARE) > $(CHECK_VT_SHARE_DIR)/tight.log 2>&1; \
	  status=$$?; grep -E '^fail ' $(CHECK_VT_SHARE_DIR)/tight.log; \
	  test $$status -ne 0 && test "$$(grep -c '^fail ' $(CHECK_VT_SHARE_DIR)/tight.log)" -eq 1

# Clock gating: every flop of the register groups that the netlist of the frozen RTL gates
# is clocked through an ICG cell with a driven enable, and no fewer gates clock flops. The
# list is written from the 850 MHz synthesized netlist of the frozen RTL by make
# clock-gating-list, and the check of that design first shows that the committed list is
# still the one that the netlist gives. The project checks read the final netlist, CI the
# placed one.
CLOCK_GATING_LIST = scripts/clock_gating.list
CLOCK_GATING_NETLIST ?= $(FINAL_DIR)/$(TOP).v
CLOCK_GATING_NEEDS ?= $(FINAL_DIR)/$(TOP).def
CHECK_CLOCK_GATING_DIR ?= $(BUILD)/check_clock_gating
CHECK_CLOCK_GATING = $(PNR_ENV) $(OPENROAD) -no_splash -exit scripts/check_clock_gating.tcl
CLOCK_GATING_CASE_GATES = 'u_tracker.entry[0].u_entry.u_clock_gate.u_cell' 'u_write_buffer.u_dma_input_gate.u_cell'
CLOCK_GATING_CASE_LOG = $(CHECK_CLOCK_GATING_DIR)/bypassed.log

.PHONY: clock-gating-list check-clock-gating check-clock-gating-case clock-gating-run

check-clock-gating: $(STAMPS)/check_clock_gating.passed

clock-gating-list: $(SYNTH_NETLIST)
	@mkdir -p $(CHECK_CLOCK_GATING_DIR)
	test -z "$(GRADE)"
	MODE=write NETLIST=$(SYNTH_NETLIST) EXPECTED=$(CLOCK_GATING_LIST) $(CHECK_CLOCK_GATING) \
	  > $(CHECK_CLOCK_GATING_DIR)/list.log 2>&1; status=$$?; \
	  grep -E '^(fail|info) ' $(CHECK_CLOCK_GATING_DIR)/list.log; test $$status -eq 0

$(STAMPS)/check_clock_gating.sha: $(FINAL_DIR)/$(TOP).def $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(FINAL_DIR)/$(TOP).v $(if $(GRADE),,$(SYNTH_NETLIST)) scripts/check_clock_gating.tcl \
	  $(CLOCK_GATING_LIST),)

$(STAMPS)/check_clock_gating.passed: $(STAMPS)/check_clock_gating.sha
	rm -f $@
	$(MAKE) --no-print-directory clock-gating-run
	touch $@

# the list against the synthesized netlist (850 MHz alone), then the netlist against the list
clock-gating-run: $(SYNTH_NETLIST) $(CLOCK_GATING_NEEDS)
	@mkdir -p $(CHECK_CLOCK_GATING_DIR)
	$(if $(GRADE),,MODE=write NETLIST=$(SYNTH_NETLIST) EXPECTED=$(CHECK_CLOCK_GATING_DIR)/frozen.list \
	  $(CHECK_CLOCK_GATING) > $(CHECK_CLOCK_GATING_DIR)/list.log 2>&1 \
	  || { grep -E '^(fail|info) ' $(CHECK_CLOCK_GATING_DIR)/list.log; exit 1; }; \
	  diff $(CLOCK_GATING_LIST) $(CHECK_CLOCK_GATING_DIR)/frozen.list \
	  && echo "pass clock_gating_list: $(CLOCK_GATING_LIST) is the list of $(SYNTH_NETLIST)")
	MODE=check NETLIST=$(CLOCK_GATING_NETLIST) EXPECTED=$(CLOCK_GATING_LIST) $(CHECK_CLOCK_GATING) \
	  > $(CHECK_CLOCK_GATING_DIR)/check.log 2>&1; status=$$?; \
	  grep -E '^(pass|fail|info) ' $(CHECK_CLOCK_GATING_DIR)/check.log; test $$status -eq 0

# The check must fail on a copy of the netlist with the first gate bypassed and the
# second gate's enable tied high: on the groups of both gates, on the flops and on the
# number of gates, and on nothing else.
check-clock-gating-case: $(CLOCK_GATING_NEEDS)
	@mkdir -p $(CHECK_CLOCK_GATING_DIR)
	python3 tests/cases/bypassed_gate.py $(CLOCK_GATING_NETLIST) $(CHECK_CLOCK_GATING_DIR)/bypassed.v \
	  $(CLOCK_GATING_CASE_GATES) > $(CLOCK_GATING_CASE_LOG)
	MODE=check NETLIST=$(CHECK_CLOCK_GATING_DIR)/bypassed.v EXPECTED=$(CLOCK_GATING_LIST) $(CHECK_CLOCK_GATING) \
	  >> $(CLOCK_GATING_CASE_LOG) 2>&1; status=$$?; grep -E '^(bypassed|tied|fail)[: ]' $(CLOCK_GATING_CASE_LOG); \
	  test $$status -ne 0 \
	  && test "$$(grep -c '^fail gated_group: u_tracker\.entry\[\*\]\.u_entry\.' $(CLOCK_GATING_CASE_LOG))" -eq 5 \
	  && grep -q '^info gated_group: u_tracker\.entry\[0\]\.u_entry\..* is clocked from port clk$$' $(CLOCK_GATING_CASE_LOG) \
	  && test "$$(grep -c '^fail gated_group: u_write_buffer\.dma_input_' $(CLOCK_GATING_CASE_LOG))" -eq 2 \
	  && grep -q '^info gated_group: u_write_buffer\.dma_input_.* whose enable is tied by ' $(CLOCK_GATING_CASE_LOG) \
	  && grep -q '^fail gated_flops: ' $(CLOCK_GATING_CASE_LOG) \
	  && grep -q '^fail clock_gates: 114 gates clock flops, at least 116$$' $(CLOCK_GATING_CASE_LOG) \
	  && test "$$(grep -c '^fail ' $(CLOCK_GATING_CASE_LOG))" -eq 9
	rm -f $(CHECK_CLOCK_GATING_DIR)/bypassed.v

# The chains are shifted through the final netlist. The runs on the RTL alone are the
# same for every grade, since the grades share the RTL, and run with the 850 MHz design.
LAYOUT_CHECKS = check-floorplan check-floorplan-case spare-case check-clock-tree check-clock-tree-case \
  check-vt-share check-vt-share-case check-clock-gating check-clock-gating-case
RTL_CHECKS = four-state four-state-case trace-compare trace-compare-case credit-case directory-ecc directory-ecc-case

project-checks: $(LAYOUT_CHECKS) $(if $(GRADE),,$(RTL_CHECKS)) $(FINAL_DIR)/$(TOP).def
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FINAL_DIR)/$(TOP).v SCAN_REPORT=$(CTS_DIR)/cts.log
	$(MAKE) --no-print-directory scan-shift-case SCAN_NETLIST=$(FINAL_DIR)/$(TOP).v SCAN_REPORT=$(CTS_DIR)/cts.log

# The three revisions of a grade are built, the ECO from the base database of the same run
# and the fix from the ECO's. The own checks of each run beside the sign-off runs, which go
# in two waves, the base and the ECO side by side and then the fix, because six runs at once
# (two grades of three) outgrow the machine's 48 GB. All run whichever fails, and the target
# fails if any does.
SIGNOFF_REVISIONS = $(CONFIG) $(CONFIG)_eco $(CONFIG)_eco_fix
SIGNOFF_WAVES = "$(CONFIG) $(CONFIG)_eco" "$(CONFIG)_eco_fix"
SIGNOFF_CHECKS = project-checks eco-project-checks eco-fix-project-checks digest-check $(if $(GRADE),,digest-case)

revisions-signoff: $(FINAL_DIR)/$(TOP).gds views eco-source eco-synth eco-gds eco-views eco-fix-source eco-fix-synth eco-fix-gds \
  eco-fix-views $(DESIGN)
	@mkdir -p $(SIGNOFF_DIR)
	for checks in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory -k $$checks > $(SIGNOFF_DIR)/$$checks.log 2>&1; \
	  echo $$? > $(SIGNOFF_DIR)/$$checks.status; \
	done & \
	for wave in $(SIGNOFF_WAVES); do \
	  runs=""; \
	  for name in $$wave; do \
	    flags="$(SIGNOFF_VARS) $(SIGNOFF_FLAGS)"; \
	    if [ $$name = $(CONFIG) ]; then flags="$$flags $(BASE_VARS)"; fi; \
	    case " $(RECORD) " in *" $$name "*) flags="$$flags --record";; esac; \
	    { signoff run signoff/$$name.toml $$flags -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/$$name \
	      > $(SIGNOFF_DIR)/$$name.log 2>&1; echo $$? > $(SIGNOFF_DIR)/$$name.status; } & \
	    runs="$$runs $$!"; \
	  done; \
	  wait $$runs; \
	done; \
	wait
	@failed=0; \
	for name in $(SIGNOFF_REVISIONS); do \
	  tail -n 40 $(SIGNOFF_DIR)/$$name.log; \
	  test "$$(cat $(SIGNOFF_DIR)/$$name.status)" -eq 0 || failed=1; \
	done; \
	for checks in $(SIGNOFF_CHECKS); do \
	  grep -E '^(make.*Error|[a-z-]+: |SCAN SHIFT|known controls|frozen RTL|ECO revision against|[0-9]+ of |digest|START DIFFERS)' \
	    $(SIGNOFF_DIR)/$$checks.log; \
	  if [ "$$(cat $(SIGNOFF_DIR)/$$checks.status)" -eq 0 ]; then echo "$$checks: pass"; \
	  else echo "$$checks: fail"; failed=1; fi; \
	done; \
	test $$failed -eq 0

# All six databases: the 850 MHz design and the 1 GHz grade, each with its ECO and its fix.
# The grade's frozen outline and pins are compared with the 850 MHz base of the same run,
# so that base is built first; the two grades then go side by side, each writing its own
# log under $(SIGNOFF_DIR), and the target fails if either does.
signoff: $(FINAL_DIR)/$(TOP).def
	@mkdir -p $(SIGNOFF_DIR)
	$(MAKE) --no-print-directory revisions-signoff > $(SIGNOFF_DIR)/850mhz.log 2>&1 & \
	$(GRADE_MAKE) revisions-signoff > $(SIGNOFF_DIR)/1ghz.log 2>&1; grade=$$?; \
	wait $$!; base=$$?; \
	tail -n 80 $(SIGNOFF_DIR)/850mhz.log $(SIGNOFF_DIR)/1ghz.log; \
	echo "850 MHz revisions: exit $$base, 1 GHz revisions: exit $$grade"; \
	test $$base -eq 0 && test $$grade -eq 0

-include flow/eco.mk
