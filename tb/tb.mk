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
