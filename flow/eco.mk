# ECO revision on the signed-off layout
ECO_DIR = $(BUILD)/eco
ECO_SOURCE = $(ECO_DIR)/source
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED = $(shell git ls-files Makefile '*.mk' design.json rtl tb tools flow constraints scripts signoff tests)
ECO_NETLIST = $(ECO_DIR)/synth/$(TOP).synth.v
ECO_ROUTE_DIR = $(ECO_DIR)/route
ECO_FINAL_DIR = $(ECO_DIR)/final
ECO_VIEWS_DIR = $(ECO_DIR)/views
ECO_SCAN_DIR = $(SIM_DIR)/eco_scan_shift

.PHONY: eco eco-source eco-synth eco-route eco-final eco-gds eco-views eco-scan-shift

eco: eco-gds eco-views

eco-source: $(ECO_DIR)/design.json

eco-synth: $(ECO_NETLIST)

eco-route: $(ECO_ROUTE_DIR)/$(TOP).odb

eco-final: $(ECO_FINAL_DIR)/$(TOP).def

eco-gds: $(ECO_FINAL_DIR)/$(TOP).gds

eco-views: $(STAMPS)/eco_views.done

# patched copy of the committed sources, the patches applied in name order
$(STAMPS)/eco_source.sha: FORCE
	$(call content_stamp,$(ECO_COPIED) $(ECO_PATCHES),$(ECO_PATCHES))

$(ECO_SOURCE)/design.json: $(STAMPS)/eco_source.sha
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp --parents $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --batch --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	touch $@

# design description of the copy, with paths from the project root for the sign-off
$(ECO_DIR)/design.json: $(ECO_SOURCE)/design.json scripts/eco_design.py
	python3 scripts/eco_design.py --source $(ECO_SOURCE) --output $@

# synthesis of the patched RTL by the copy's own rules, with its stamps under $(ECO_DIR)
$(ECO_NETLIST): $(ECO_SOURCE)/design.json FORCE
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) BUILD=$(abspath $(ECO_DIR)) THREADS=$(THREADS) synth

# the change brought into the final database and routed
$(STAMPS)/eco_route.sha: $(FINAL_DIR)/$(TOP).def $(ECO_NETLIST) FORCE
	$(call content_stamp,$(FINAL_DIR)/$(TOP).odb $(ECO_NETLIST) flow/eco.tcl flow/corners.tcl $(CONSTRAINTS),\
	  $(PNR) $(PLATFORM_DIR) threads=$(THREADS))

$(ECO_ROUTE_DIR)/$(TOP).odb: $(STAMPS)/eco_route.sha
	@mkdir -p $(ECO_ROUTE_DIR)
	$(PNR_ENV) $(MODE_SDC) FINAL_DB=$(FINAL_DIR)/$(TOP).odb ECO_NETLIST=$(ECO_NETLIST) RESULTS=$(ECO_ROUTE_DIR) \
	  $(PNR) flow/eco.tcl > $(ECO_ROUTE_DIR)/eco.log 2>&1 || { tail -n 30 $(ECO_ROUTE_DIR)/eco.log; exit 1; }
	@grep -h '^eco: ' $(ECO_ROUTE_DIR)/eco.log

# fill, final database and extracted timing, as for the base
$(STAMPS)/eco_final.sha: $(ECO_ROUTE_DIR)/$(TOP).odb FORCE
	$(call content_stamp,$(ECO_ROUTE_DIR)/$(TOP).odb flow/finish.tcl flow/corners.tcl $(CONSTRAINTS),$(PNR) $(PLATFORM_DIR))

$(ECO_FINAL_DIR)/$(TOP).def: $(STAMPS)/eco_final.sha
	@mkdir -p $(ECO_FINAL_DIR)
	$(PNR_ENV) $(MODE_SDC) ROUTED_DB=$(ECO_ROUTE_DIR)/$(TOP).odb RESULTS=$(ECO_FINAL_DIR) $(PNR) flow/finish.tcl \
	  > $(ECO_FINAL_DIR)/finish.log 2>&1 || { tail -n 30 $(ECO_FINAL_DIR)/finish.log; exit 1; }
	@grep -h '^final: ' $(ECO_FINAL_DIR)/finish.log

$(STAMPS)/eco_gds.sha: $(ECO_FINAL_DIR)/$(TOP).def FORCE
	$(call content_stamp,$(ECO_FINAL_DIR)/$(TOP).def flow/gds.py,$(shell klayout -v 2>/dev/null) $(PLATFORM_DIR))

$(ECO_FINAL_DIR)/$(TOP).gds: $(STAMPS)/eco_gds.sha
	PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=$(TOP) DEF=$(ECO_FINAL_DIR)/$(TOP).def GDS=$@.next \
	  $(GDS_PYTHON) flow/gds.py > $(ECO_FINAL_DIR)/gds.log 2>&1 || { tail -n 30 $(ECO_FINAL_DIR)/gds.log; exit 1; }
	mv -f $@.next $@
	@grep -h '^gds: ' $(ECO_FINAL_DIR)/gds.log

$(STAMPS)/eco_views.sha: $(ECO_FINAL_DIR)/$(TOP).def FORCE
	$(call content_stamp,$(ECO_FINAL_DIR)/$(TOP).odb flow/views.tcl $(CONSTRAINTS),$(PNR) $(PLATFORM_DIR))

$(STAMPS)/eco_views.done: $(STAMPS)/eco_views.sha
	@mkdir -p $(ECO_VIEWS_DIR)
	rm -f $@
	for view in common slow fast; do \
	  $(PNR_ENV) $(MODE_SDC) VIEW=$$view FINAL_DB=$(ECO_FINAL_DIR)/$(TOP).odb RESULTS=$(ECO_VIEWS_DIR) $(PNR) flow/views.tcl \
	    > $(ECO_VIEWS_DIR)/$$view.log 2>&1 || { tail -n 30 $(ECO_VIEWS_DIR)/$$view.log; exit 1; }; \
	done
	@ls $(ECO_VIEWS_DIR) | grep -v '\.log$$'
	touch $@

# scan shift through the chains of the ECO netlist, with the lengths that the ECO stage reports
eco-scan-shift: $(ECO_FINAL_DIR)/$(TOP).def
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_FINAL_DIR)/$(TOP).v \
	  SCAN_REPORT=$(ECO_ROUTE_DIR)/eco.log SCAN_DIR=$(ECO_SCAN_DIR)
