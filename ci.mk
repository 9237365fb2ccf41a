CI_DIR = $(BUILD)/ci
CI_CHECKS = function eco-function eco-fix-function place equiv early floorplan floorplan-case clock-gating grade-place \
  grade-early grade-function grade-eco-fix-function directory-ecc

.PHONY: ci ci-bench ci-eco-fix-bench ci-marks ci-grade-description $(addprefix ci-,$(CI_CHECKS))

# every step runs, each leaves a pass or fail mark and its log, and the summary decides
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory -k -j 6 ci-marks || true
	@for check in $(CI_CHECKS); do \
	  echo "== $$check"; cat $(CI_DIR)/$$check.make.log 2>/dev/null; \
	done
	@passed=0; failed=0; \
	for check in $(CI_CHECKS); do \
	  result=$$(cat $(CI_DIR)/$$check.result 2>/dev/null || echo fail); echo "$$result $$check"; \
	  if [ "$$result" = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The checks run in seven lanes, at most six side by side, with about 15 threads in all:
#   function                                              4
#   eco-function                                          3
#   eco-fix-function                                      4
#   grade-function, then grade-eco-fix-function          2
#   place, then equiv, early, floorplan, floorplan-case,
#   clock-gating                                          3, then 2
#   grade-place, grade-early, after place                 2
#   directory-ecc, a few seconds                          1
# Each bench spends most of its time compiling one large file of the model, so
# these lanes gain little from more threads.
# The 850 MHz stamps (synth, floorplan, place) are rewritten by every make that
# reaches them, so the checks that reach them share one lane. The grade checks
# take the base floorplan as built (-o) for the same reason, and fail unrun when
# place has failed, since that floorplan is then missing or stale.
CI_THREADS_function = 4
CI_THREADS_eco-function = 3
CI_THREADS_eco-fix-function = 4
CI_THREADS_grade-function = 2
CI_THREADS_grade-eco-fix-function = 2
CI_THREADS_place = 3
CI_THREADS_equiv = 2
CI_THREADS_early = 2
CI_THREADS_floorplan = 2
CI_THREADS_floorplan-case = 2
CI_THREADS_clock-gating = 2
CI_THREADS_grade-place = 2
CI_THREADS_grade-early = 2
CI_THREADS_directory-ecc = 1
CI_FLAGS_grade-place = -o $(FLOORPLAN_DIR)/$(TOP).odb
CI_FLAGS_grade-early = -o $(FLOORPLAN_DIR)/$(TOP).odb
CI_NEEDS_grade-place = place
CI_NEEDS_grade-early = place

ci-marks: $(foreach check,$(CI_CHECKS),$(CI_DIR)/$(check).result)

$(CI_DIR)/%.result:
	@start=$$(date +%s); \
	if [ -n "$(CI_NEEDS_$*)" ] && [ "$$(cat $(CI_DIR)/$(CI_NEEDS_$*).result)" != pass ]; then \
	  echo "not run: $(CI_NEEDS_$*) failed" > $(CI_DIR)/$*.make.log; result=fail; \
	elif $(MAKE) --no-print-directory ci-$* THREADS=$(CI_THREADS_$*) $(CI_FLAGS_$*) > $(CI_DIR)/$*.make.log 2>&1; \
	then result=pass; else result=fail; fi; \
	echo $$result > $@; echo "$*: $$result, $$(( $$(date +%s) - start )) s"

# lanes
$(CI_DIR)/grade-function.result: | ci-grade-description
$(CI_DIR)/grade-eco-fix-function.result: | $(CI_DIR)/grade-function.result
$(CI_DIR)/equiv.result: | $(CI_DIR)/place.result
$(CI_DIR)/early.result: | $(CI_DIR)/equiv.result
$(CI_DIR)/floorplan.result: | $(CI_DIR)/early.result
$(CI_DIR)/floorplan-case.result: | $(CI_DIR)/floorplan.result
$(CI_DIR)/clock-gating.result: | $(CI_DIR)/floorplan-case.result
$(CI_DIR)/grade-place.result: | $(CI_DIR)/place.result
$(CI_DIR)/grade-early.result: | $(CI_DIR)/grade-place.result ci-grade-description

# The grade's design description is made once, before the two grade checks that
# read it and may overlap. Were it to fail, each of them fails on it again.
ci-grade-description:
	-@$(GRADE_MAKE) description > $(CI_DIR)/grade-description.make.log 2>&1

# lock, design description, bench runs, coverage and mutants on the RTL
ci-function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function -j $(THREADS) \
	  > $(CI_DIR)/function.log 2>&1; status=$$?; tail -n 25 $(CI_DIR)/function.log; test $$status -eq 0

# every bench run at the period of this build's design description
ci-bench: $(DESIGN)
	@mkdir -p $(CI_DIR)
	signoff run signoff/$(CONFIG).toml $(SIGNOFF_VARS) --only design,bench --out $(CI_DIR)/bench -j $(THREADS) \
	  > $(CI_DIR)/bench.log 2>&1; status=$$?; tail -n 25 $(CI_DIR)/bench.log; test $$status -eq 0

# the ECO revision's design description, bench runs and coverage on the patched copy
ci-eco-function: eco-source
	signoff run signoff/$(TOP)_eco.toml --only lock,design,bench,coverage --out $(CI_DIR)/eco-function -j $(THREADS) \
	  > $(CI_DIR)/eco-function.log 2>&1; status=$$?; tail -n 25 $(CI_DIR)/eco-function.log; test $$status -eq 0

# the fixed revision's design description, bench runs, coverage and mutants on its patched copy
ci-eco-fix-function: eco-fix-source
	signoff run signoff/$(TOP)_eco_fix.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/eco-fix-function \
	  -j $(THREADS) > $(CI_DIR)/eco-fix-function.log 2>&1; status=$$?; tail -n 25 $(CI_DIR)/eco-fix-function.log; \
	  test $$status -eq 0

ci-place: place

# the placed netlist, with its stitched chains, against the RTL
ci-equiv: place
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(PLACE_DIR)/$(TOP).v EQUIV_SCAN=1

# constraints and taps on the placed layout
ci-early: place $(DESIGN)
	@mkdir -p $(CI_DIR)
	signoff run signoff/$(CONFIG).toml $(SIGNOFF_VARS) $(BASE_VARS) --early $(PLACE_DIR)/$(TOP).def --out $(CI_DIR)/early -j $(THREADS) \
	  > $(CI_DIR)/early.log 2>&1; status=$$?; tail -n 25 $(CI_DIR)/early.log; test $$status -eq 0

ci-floorplan: check-floorplan

# the directory ECC bench on the RTL, and failing on its bad input
ci-directory-ecc: directory-ecc directory-ecc-case

ci-floorplan-case: check-floorplan-case

# clock gating of the placed netlist, the committed list against the synthesized netlist, and the check's bad input
ci-clock-gating: place
	$(MAKE) --no-print-directory clock-gating-run check-clock-gating-case CLOCK_GATING_NETLIST=$(PLACE_DIR)/$(TOP).v \
	  CLOCK_GATING_NEEDS=$(PLACE_DIR)/$(TOP).odb CHECK_CLOCK_GATING_DIR=$(CI_DIR)/clock-gating

# the 1 GHz grade through placement, and its constraints and taps there
ci-grade-place: $(FLOORPLAN_DIR)/$(TOP).odb
	$(GRADE_MAKE) place

ci-grade-early: $(FLOORPLAN_DIR)/$(TOP).odb
	$(GRADE_MAKE) ci-early

# the bench at the grade's 1.000 ns, where the ring clock must still drift against the core clock
ci-grade-function:
	$(GRADE_MAKE) ci-bench

# the fixed revision's bench at 1.000 ns
ci-grade-eco-fix-function:
	$(GRADE_MAKE) ci-eco-fix-bench

ci-eco-fix-bench: eco-fix-source
	@mkdir -p $(CI_DIR)
	signoff run signoff/$(CONFIG)_eco_fix.toml $(SIGNOFF_VARS) --only design,bench --out $(CI_DIR)/eco-fix-bench \
	  -j $(THREADS) > $(CI_DIR)/eco-fix-bench.log 2>&1; status=$$?; tail -n 25 $(CI_DIR)/eco-fix-bench.log; \
	  test $$status -eq 0
