# Core and hb_ck trees judged at the tree stage, before repair and routing

TREE_STAGE_DIR := $(BUILD)/treestage
TREE_STAGE_DB = $(if $(filter command line,$(origin DB)),$(DB),$(FLOW_DIR)/4_1_tree.odb)
TREE_STAGE_OPENROAD := openroad -no_init -threads 2 -exit

.PHONY: tree-stage tree-stage-case

# Each mode runs in its own session. The stage delays and the DFI register list stay in
# the mode's log.
tree-stage: scripts/tree_stage.tcl constraints/fast.sdc constraints/slow.sdc
	@mkdir -p $(TREE_STAGE_DIR)
	@status=0; \
	for mode in fast slow; do \
	  log=$(TREE_STAGE_DIR)/$$mode.log; \
	  TREE_STAGE_DB=$(TREE_STAGE_DB) TREE_STAGE_MODE=$$mode TREE_STAGE_SDC=constraints/$$mode.sdc \
	    $(TREE_STAGE_OPENROAD) scripts/tree_stage.tcl > $$log 2>&1 || status=1; \
	  grep -E "^(tree-stage:|Error|\[ERROR)" $$log; \
	  grep -q "^tree-stage: PASS $$mode$$" $$log || status=1; \
	done; \
	exit $$status

# The case loads the scheduler branch's gated clock with 2 pF, which must put a scheduler
# register last in the core tree and over the latest-arrival limit.
TREE_STAGE_CASE := tests/cases/tree_stage_loaded_scheduler_branch.sdc

tree-stage-case: scripts/tree_stage.tcl $(TREE_STAGE_CASE)
	@mkdir -p $(TREE_STAGE_DIR)
	@log=$(TREE_STAGE_DIR)/case.log; \
	TREE_STAGE_DB=$(TREE_STAGE_DB) TREE_STAGE_MODE=fast TREE_STAGE_SDC=$(TREE_STAGE_CASE) \
	  $(TREE_STAGE_OPENROAD) scripts/tree_stage.tcl > $$log 2>&1; status=$$?; \
	grep -E "^(tree-stage:|Error|\[ERROR)" $$log; \
	test $$status -eq 1 && grep -q "^tree-stage: FAIL fast core latest arrival .* (branch sched, .*) is over 3.20 ns" $$log
