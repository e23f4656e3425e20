# Testbench: 'make sim TEST=name' runs one test, 'make bench' runs every test of design.json

TB_DIR := $(BUILD)/tb
TB_BIN := $(TB_DIR)/obj_dir/Vpollucite_hbb_tb
TB_SOURCES := $(shell python3 -c "import json;d=json.load(open('design.json'));print(' '.join(d['files']+d['bench']['files']))")
TB_RUNS := $(shell python3 -c "import json;print(' '.join(p.replace(' ', ',') for p in json.load(open('design.json'))['bench']['plusargs']))")
KIT_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
KIT_SRAMS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
TB_SRAMS := $(TB_DIR)/models/sky130_sram_2kbyte_1rw1r_32x512_8.v $(TB_DIR)/models/sky130_sram_1kbyte_1rw1r_32x256_8.v

.PHONY: tb-build sim bench

tb-build: $(TB_BIN)

# Run-time copies of the kit's SRAM models, quiet, because they print every access by default
$(TB_DIR)/models/%.v: $(KIT_SRAMS)/%.v
	mkdir -p $(dir $@)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@

$(TB_BIN): $(TB_SOURCES) $(TB_SRAMS)
	mkdir -p $(TB_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --timescale 1ns/1ps \
	  -DFUNCTIONAL -DUNIT_DELAY= --top-module pollucite_hbb_tb --Mdir $(TB_DIR)/obj_dir \
	  $(KIT_CELLS)/primitives.v $(KIT_CELLS)/sky130_fd_sc_hd.v $(TB_SRAMS) $(TB_SOURCES) \
	  >$(TB_DIR)/build.log 2>&1 || (grep -m 20 %Error $(TB_DIR)/build.log; exit 1)

sim: $(TB_BIN)
	cd $(ROOT) && $(TB_BIN) +test=$(TEST) $(PLUSARGS) +period_ns=10 | tee $(TB_DIR)/$(TEST).log
	grep -v '^- ' $(TB_DIR)/$(TEST).log | tail -1 | grep -qx 'BENCH PASS'

bench: $(TB_BIN)
	@cd $(ROOT) && failed=0 && for run in $(TB_RUNS); do \
	  name=$$(echo $$run | tr -d +); \
	  $(TB_BIN) $$(echo $$run | tr , ' ') +period_ns=10 >$(TB_DIR)/$$name.log 2>&1; \
	  if grep -v '^- ' $(TB_DIR)/$$name.log | tail -1 | grep -qx 'BENCH PASS'; then echo "$$name: pass"; \
	  else echo "$$name: FAIL"; failed=1; fi; \
	done; exit $$failed

# Internal checks: the bench with tb/phb_tb_internal.sv bound in. It reaches inside the design, which
# the sign-off bench may not, so it builds and runs here only: every test of design.json, each passing
# with BENCH PASS and no internal FAIL line. The case builds it with a one-bit transaction tag, and the
# tag check must fire.
INTERNAL_DIR := $(BUILD)/tb_internal
INTERNAL_JOBS ?= 4
INTERNAL_SOURCES := $(TB_SOURCES) tb/phb_tb_internal.sv
INTERNAL_CASE := tests/cases/internal_checks_one_bit_tag.sv
INTERNAL_CASE_RUNS := +test=short_reads

.PHONY: internal-checks internal-checks-case internal-case-runs

define internal_build
	mkdir -p $(1)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(INTERNAL_JOBS) --timescale 1ns/1ps \
	  -DFUNCTIONAL -DUNIT_DELAY= --top-module pollucite_hbb_tb --Mdir $(1)/obj_dir \
	  $(KIT_CELLS)/primitives.v $(KIT_CELLS)/sky130_fd_sc_hd.v $(TB_SRAMS) $(2) \
	  >$(1)/build.log 2>&1 || (grep -m 20 %Error $(1)/build.log; exit 1)
endef

# Each run's log ends with the internal counts, so a run passes on BENCH PASS with no ERROR line.
define internal_runs
	@cd $(ROOT) && failed=0 && for run in $(2); do \
	  name=$$(echo $$run | tr -d +); \
	  $(1)/obj_dir/Vpollucite_hbb_tb $$(echo $$run | tr , ' ') +period_ns=10 >$(1)/$$name.log 2>&1; \
	  grep '^internal: [0-9]' $(1)/$$name.log | sed "s/^internal:/$$name:/"; \
	  if grep -qx 'BENCH PASS' $(1)/$$name.log && ! grep -q '^ERROR\|^internal: FAIL\|%Error' $(1)/$$name.log; \
	  then echo "$$name: pass"; else grep -m 3 '^ERROR\|^internal: FAIL\|%Error' $(1)/$$name.log; \
	  echo "$$name: FAIL"; failed=1; fi; \
	done; exit $$failed
endef

$(INTERNAL_DIR)/obj_dir/Vpollucite_hbb_tb: $(INTERNAL_SOURCES) $(TB_SRAMS)
	$(call internal_build,$(INTERNAL_DIR),$(INTERNAL_SOURCES))

$(INTERNAL_DIR)_case/obj_dir/Vpollucite_hbb_tb: $(INTERNAL_SOURCES) $(INTERNAL_CASE) $(TB_SRAMS)
	$(call internal_build,$(INTERNAL_DIR)_case,$(INTERNAL_CASE) $(filter-out rtl/phb_pkg.sv,$(INTERNAL_SOURCES)))

internal-checks: $(INTERNAL_DIR)/obj_dir/Vpollucite_hbb_tb
	$(call internal_runs,$(INTERNAL_DIR),$(TB_RUNS))

internal-checks-case: $(INTERNAL_DIR)_case/obj_dir/Vpollucite_hbb_tb
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) internal-case-runs > $(INTERNAL_DIR)_case/runs.out 2>&1; \
	  status=$$?; cat $(INTERNAL_DIR)_case/runs.out; \
	  test $$status -ne 0 && grep -q "^ERROR .*internal: .* of an earlier transaction with tag" $(INTERNAL_DIR)_case/*.log

internal-case-runs:
	$(call internal_runs,$(INTERNAL_DIR)_case,$(INTERNAL_CASE_RUNS))
