CI_DIR = $(BUILD)/ci
CI_CHECKS = function eco-function place equiv early floorplan floorplan-case grade-place grade-early grade-function

.PHONY: ci ci-bench $(addprefix ci-,$(CI_CHECKS))

# every step runs, each leaves a pass or fail mark, and the summary decides
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@for check in $(CI_CHECKS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory ci-$$check; then echo pass > $(CI_DIR)/$$check.result; \
	  else echo fail > $(CI_DIR)/$$check.result; fi; \
	done
	@passed=0; failed=0; \
	for check in $(CI_CHECKS); do \
	  result=$$(cat $(CI_DIR)/$$check.result); echo "$$result $$check"; \
	  if [ "$$result" = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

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

ci-floorplan-case: check-floorplan-case

# the 1 GHz grade through placement, and its constraints and taps there
ci-grade-place: grade-place

ci-grade-early: grade-ci-early

# the bench at the grade's 1.000 ns, where the ring clock must still drift against the core clock
ci-grade-function: grade-ci-bench
