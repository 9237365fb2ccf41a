PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PNR_NETLIST ?= $(SYNTH_NETLIST)
PNR_SDC ?= constraints/func.sdc
FLOORPLAN_DIR = $(BUILD)/floorplan
PLACE_DIR = $(BUILD)/place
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
$(STAMPS)/floorplan.sha: $(PNR_NETLIST) FORCE
	$(call content_stamp,$(PNR_NETLIST) flow/floorplan.tcl flow/libraries.tcl flow/scan_swap.tcl flow/pdn.tcl,\
	  $(PNR) $(PLATFORM_DIR))

$(FLOORPLAN_DIR)/$(TOP).odb: $(STAMPS)/floorplan.sha
	@mkdir -p $(FLOORPLAN_DIR)
	$(PNR_ENV) NETLIST=$(PNR_NETLIST) RESULTS=$(FLOORPLAN_DIR) $(PNR) flow/floorplan.tcl \
	  > $(FLOORPLAN_DIR)/floorplan.log 2>&1 || { tail -n 30 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }
	@grep '^floorplan:' $(FLOORPLAN_DIR)/floorplan.log

# timing-driven placement with the scan chains, repair and reports
$(STAMPS)/place.sha: $(FLOORPLAN_DIR)/$(TOP).odb FORCE
	$(call content_stamp,$(FLOORPLAN_DIR)/$(TOP).odb flow/place.tcl flow/scan_stitch.tcl flow/libraries.tcl $(CONSTRAINTS),\
	  $(PNR) $(PLATFORM_DIR) $(PNR_SDC))

$(PLACE_DIR)/$(TOP).odb: $(STAMPS)/place.sha
	@mkdir -p $(PLACE_DIR)
	$(PNR_ENV) FLOORPLAN_DB=$(FLOORPLAN_DIR)/$(TOP).odb SDC="$(PNR_SDC)" RESULTS=$(PLACE_DIR) $(PNR) flow/place.tcl \
	  > $(PLACE_DIR)/place.log 2>&1 || { tail -n 30 $(PLACE_DIR)/place.log; exit 1; }
	@grep -h '^place:' $(PLACE_DIR)/place.log

# a small picture of the placed layout
$(STAMPS)/picture.sha: $(PLACE_DIR)/$(TOP).odb FORCE
	$(call content_stamp,$(PLACE_DIR)/$(TOP).def flow/picture.tcl,)

$(PICTURE): $(STAMPS)/picture.sha
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) \
	  DEF=$(PLACE_DIR)/$(TOP).def IMAGE=$(abspath $@) $(OPENROAD) -no_splash -exit flow/picture.tcl \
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
