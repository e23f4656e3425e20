# Timing checks that the sign-off modes cannot make

MUX_GATING_DIR := $(BUILD)/muxcheck
MUX_GATING_SDC := constraints/mux_gating.sdc
MUX_GATING_CORNERS := slow fast
MUX_GATING_OPENROAD := openroad -no_init -threads 2 -exit

# DB is the placed or routed database. SPEF, when given, replaces the placement estimate.
DB ?= $(BUILD)/flow/3_2_detail.odb
SPEF ?=

.PHONY: mux-gating mux-gating-case

# core clock mux gating
# Each corner runs in its own session, as sign-off does.
mux-gating: scripts/mux_gating.tcl $(MUX_GATING_SDC) constraints/environment.sdc
	@mkdir -p $(MUX_GATING_DIR)
	@status=0; \
	for corner in $(MUX_GATING_CORNERS); do \
	  log=$(MUX_GATING_DIR)/$$corner.log; \
	  MUX_GATING_DB=$(DB) MUX_GATING_CORNER=$$corner MUX_GATING_SDC=$(MUX_GATING_SDC) MUX_GATING_SPEF=$(SPEF) \
	    $(MUX_GATING_OPENROAD) scripts/mux_gating.tcl > $$log 2>&1 || status=1; \
	  grep -E "^(mux-gating:|Error|\[ERROR)" $$log; \
	  grep -q "^mux-gating: PASS $$corner$$" $$log || status=1; \
	done; \
	exit $$status

# The case clocks the fast enable flop 1.5 ns ahead of its NAND, which must fail the hold check.
MUX_GATING_CASE := tests/cases/mux_gating_early_enable_clock.sdc

mux-gating-case: scripts/mux_gating.tcl $(MUX_GATING_SDC) $(MUX_GATING_CASE)
	@mkdir -p $(MUX_GATING_DIR)
	@log=$(MUX_GATING_DIR)/case.log; \
	MUX_GATING_DB=$(DB) MUX_GATING_CORNER=slow MUX_GATING_SDC=$(MUX_GATING_CASE) \
	  $(MUX_GATING_OPENROAD) scripts/mux_gating.tcl > $$log 2>&1; status=$$?; \
	grep -E "^(mux-gating:|Error|\[ERROR)" $$log; \
	test $$status -eq 1 && \
	  grep -q "^mux-gating: FAIL u_clocks.u_core_mux.u_nand_fast.u_nand: clock gating hold slack .* is negative" $$log

# link reset order
# In each mode and corner, the far side's link synchronizer must take a reset pin no later
# than its pointer synchronizers take the near side's pointer jump.
LINK_ORDER_DIR := $(BUILD)/linkorder
LINK_ORDER_RUNS := fast:ss fast:ff slow:ss slow:ff
LINK_ORDER_OPENROAD := openroad -no_init -threads 1 -exit

.PHONY: link-reset-order link-reset-order-case

link-reset-order: scripts/link_reset_order.tcl constraints/fast.sdc constraints/slow.sdc
	@mkdir -p $(LINK_ORDER_DIR)
	@status=0; \
	for run in $(LINK_ORDER_RUNS); do \
	  mode=$${run%%:*}; corner=$${run##*:}; log=$(LINK_ORDER_DIR)/$$mode-$$corner.log; \
	  LINK_ORDER_DB=$(DB) LINK_ORDER_SDC=constraints/$$mode.sdc LINK_ORDER_CORNER=$$corner LINK_ORDER_SPEF=$(SPEF) \
	    $(LINK_ORDER_OPENROAD) scripts/link_reset_order.tcl > $$log 2>&1 || status=1; \
	  grep -E "^(link-reset-order:|Error|\[ERROR)" $$log | sed "s/^link-reset-order:/link-reset-order: $$mode/"; \
	  grep -q "^link-reset-order: PASS $$corner$$" $$log || status=1; \
	done; \
	exit $$status

# The case loads the clock nets of the read-return FIFO's core pointer synchronizers with 8 pF,
# which must fail the hb_rst_n order.
LINK_ORDER_CASE := tests/cases/link_reset_order_late_pointer_clock.sdc

link-reset-order-case: scripts/link_reset_order.tcl $(LINK_ORDER_CASE)
	@mkdir -p $(LINK_ORDER_DIR)
	@log=$(LINK_ORDER_DIR)/case.log; \
	LINK_ORDER_DB=$(DB) LINK_ORDER_SDC=$(LINK_ORDER_CASE) LINK_ORDER_CORNER=ss \
	  $(LINK_ORDER_OPENROAD) scripts/link_reset_order.tcl > $$log 2>&1; status=$$?; \
	grep -E "^(link-reset-order:|Error|\[ERROR)" $$log; \
	test $$status -eq 1 && grep -q "^link-reset-order: FAIL hb_rst_n margin .* is under" $$log
