# Layout checks that the sign-off run does not make

UTILIZATION_DIR := $(BUILD)/utilization
UTILIZATION_OPENROAD := openroad -no_init -threads 1 -exit

.PHONY: utilization utilization-case

# DB is the final database.
utilization: scripts/utilization.tcl scripts/plan.tcl
	@mkdir -p $(UTILIZATION_DIR)
	@UTILIZATION_DB=$(DB) UTILIZATION_PLAN=scripts/plan.tcl $(UTILIZATION_OPENROAD) scripts/utilization.tcl \
	  > $(UTILIZATION_DIR)/utilization.log 2>&1; status=$$?; \
	grep -E "^(utilization:|Error|\[ERROR)" $(UTILIZATION_DIR)/utilization.log; \
	test $$status -eq 0 && grep -q "^utilization: PASS$$" $(UTILIZATION_DIR)/utilization.log

# The case holds the layout to a 40% ceiling, which must fail.
utilization-case: scripts/utilization.tcl tests/cases/utilization_tight_plan.tcl
	@mkdir -p $(UTILIZATION_DIR)
	@UTILIZATION_DB=$(DB) UTILIZATION_PLAN=tests/cases/utilization_tight_plan.tcl $(UTILIZATION_OPENROAD) \
	  scripts/utilization.tcl > $(UTILIZATION_DIR)/case.log 2>&1; status=$$?; \
	grep -E "^(utilization:|Error|\[ERROR)" $(UTILIZATION_DIR)/case.log; \
	test $$status -eq 1 && grep -q "^utilization: FAIL utilization .* is over the plan's 40.0%" $(UTILIZATION_DIR)/case.log
