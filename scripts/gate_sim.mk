# Scan flush and idle power on a database's netlist: make scan-flush DB=X.odb, make idle-power DB=X.odb SPEF=X.spef

GATE_DIR := $(BUILD)/gatesim
GATE_KIT_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
GATE_KIT_SRAMS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
GATE_SRAM_MODELS := $(GATE_DIR)/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  $(GATE_DIR)/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
GATE_BENCH := rtl/phb_pkg.sv $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
GATE_OPENROAD := openroad -no_init -exit
GATE_SIM_TIMEOUT_S := 600
GATE_TOOL_TIMEOUT_S := 1500
GATE_THREADS := 4

# The C++ is built without optimization, which takes more than half off the build time of the
# netlist and costs the short runs only seconds.
GATE_VERILATOR := timeout $(GATE_TOOL_TIMEOUT_S) verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(GATE_THREADS) \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY=

# Each database gets its own folder, named after its path.
GATE_RUN := $(GATE_DIR)/$(subst /,_,$(basename $(patsubst $(ROOT)/%,%,$(abspath $(DB)))))
GATE_CHECK ?= gate-sim

.PHONY: scan-flush scan-flush-case idle-power idle-power-case

# DB must come from the command line or the environment, not from a default of another fragment.
define gate_need_db
	@case "$(origin DB)" in "command line"|environment*) ;; \
	  *) echo "$(1): FAIL DB=path/to.odb is required"; exit 1;; esac
	@test -f "$(DB)" || (echo "$(1): FAIL no database $(DB)"; exit 1)
endef

define gate_need_spef
	@if [ -z "$(SPEF)" ]; then \
	  if [ "$(IDLE_POWER_ESTIMATE)" != 1 ]; then echo "$(1): FAIL SPEF=path/to.spef is required"; exit 1; fi; \
	elif [ ! -f "$(SPEF)" ]; then echo "$(1): FAIL no SPEF $(SPEF)"; exit 1; fi
endef

# run-time copies of the SRAM models
# The copies are quiet, because each $$display call of the kit model keeps only its condition.
$(GATE_DIR)/models/%.v: $(GATE_KIT_SRAMS)/%.v
	@mkdir -p $(@D)
	@sed -E -e 's/\$$display\(.*\);/;/' -e '1i `timescale 1ns/1ps' $< > $@
	@! grep -q '\$$display' $@

# netlist, chains and sequential cell models
$(GATE_RUN)/netlist.v: $(DB) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	@NETLIST_DB=$(DB) NETLIST_OUT=$@.partial timeout $(GATE_TOOL_TIMEOUT_S) $(GATE_OPENROAD) -threads $(GATE_THREADS) \
	  scripts/write_netlist.tcl > $(GATE_RUN)/netlist.log 2>&1; status=$$?; \
	  grep "^write-netlist:" $(GATE_RUN)/netlist.log; \
	  if [ $$status -ne 0 ] || [ ! -s $@.partial ]; then \
	    echo "$(GATE_CHECK): FAIL no netlist from $(DB), see $(GATE_RUN)/netlist.log"; rm -f $@.partial; exit 1; fi
	@mv $@.partial $@

$(GATE_RUN)/chains.txt: $(DB) scripts/scan_flush_chains.tcl flow/checks.tcl constraints/fast.sdc \
  constraints/environment.sdc constraints/functional.sdc
	@mkdir -p $(@D)
	@SCAN_FLUSH_DB=$(DB) SCAN_FLUSH_CHAINS=$@.partial timeout $(GATE_TOOL_TIMEOUT_S) $(GATE_OPENROAD) -threads $(GATE_THREADS) \
	  scripts/scan_flush_chains.tcl > $(GATE_RUN)/chains.log 2>&1; status=$$?; \
	  grep "^scan-flush:" $(GATE_RUN)/chains.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^scan-flush: traced chain 7 " $(GATE_RUN)/chains.log; then \
	    echo "scan-flush: FAIL chains not traced in $(DB), see $(GATE_RUN)/chains.log"; rm -f $@.partial; exit 1; fi
	@mv $@.partial $@

$(GATE_RUN)/cells.sv: $(GATE_RUN)/netlist.v scripts/idle_power_cells.py
	@python3 scripts/idle_power_cells.py $(GATE_KIT_CELLS)/sky130_fd_sc_hd.v $< $@ $(GATE_CHECK)

# Verilator build: folder, top, netlist, further sources, further options
define gate_verilate
	@mkdir -p $(1)
	@$(GATE_VERILATOR) $(5) --top-module $(2) --Mdir $(1) $(GATE_RUN)/cells.sv $(GATE_KIT_CELLS)/primitives.v \
	  $(GATE_KIT_CELLS)/sky130_fd_sc_hd.v $(GATE_SRAM_MODELS) $(3) $(4) > $(1)/build.log 2>&1 \
	  || (grep -m 10 %Error $(1)/build.log; echo "$(GATE_CHECK): FAIL Verilator build of $(3), see $(1)/build.log"; exit 1)
endef

# scan flush
SCAN_FLUSH_SEED := 1

$(GATE_RUN)/scan/Vphb_scan_flush_tb: $(GATE_RUN)/netlist.v $(GATE_RUN)/cells.sv $(GATE_SRAM_MODELS) scripts/scan_flush_tb.sv
	$(call gate_verilate,$(@D),phb_scan_flush_tb,$<,scripts/scan_flush_tb.sv)

scan-flush:
	$(call gate_need_db,scan-flush)
	@$(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST)) GATE_CHECK=scan-flush \
	  $(GATE_RUN)/chains.txt $(GATE_RUN)/scan/Vphb_scan_flush_tb
	@python3 scripts/scan_flush.py $(GATE_RUN)/chains.txt $(GATE_RUN)/scan/Vphb_scan_flush_tb $(GATE_RUN)/scan \
	  $(GATE_SIM_TIMEOUT_S) $(SCAN_FLUSH_SEED)

# The case swaps the SCD connections of flops 100 and 400 of chain 2 in a copy of the netlist, which
# takes 300 flops out of that chain. The expected lengths still come from the database.
SCAN_FLUSH_CASE_CHAIN := 2
SCAN_FLUSH_CASE_FLOPS := 100 400

$(GATE_RUN)/scan_case/netlist.v: $(GATE_RUN)/netlist.v $(GATE_RUN)/chains.txt scripts/scan_flush_swap.py
	@mkdir -p $(@D)
	@python3 scripts/scan_flush_swap.py $< $(GATE_RUN)/chains.txt $(SCAN_FLUSH_CASE_CHAIN) $(SCAN_FLUSH_CASE_FLOPS) $@

$(GATE_RUN)/scan_case/Vphb_scan_flush_tb: $(GATE_RUN)/scan_case/netlist.v $(GATE_RUN)/cells.sv $(GATE_SRAM_MODELS) \
  scripts/scan_flush_tb.sv
	$(call gate_verilate,$(@D),phb_scan_flush_tb,$<,scripts/scan_flush_tb.sv)

scan-flush-case:
	$(call gate_need_db,scan-flush-case)
	@$(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST)) GATE_CHECK=scan-flush \
	  $(GATE_RUN)/chains.txt $(GATE_RUN)/scan_case/Vphb_scan_flush_tb
	@python3 scripts/scan_flush.py $(GATE_RUN)/chains.txt $(GATE_RUN)/scan_case/Vphb_scan_flush_tb \
	  $(GATE_RUN)/scan_case $(GATE_SIM_TIMEOUT_S) $(SCAN_FLUSH_SEED) > $(GATE_RUN)/scan_case/result.txt; \
	  status=$$?; cat $(GATE_RUN)/scan_case/result.txt; \
	  test $$status -eq 1 && grep -q "^scan-flush: FAIL chain $(SCAN_FLUSH_CASE_CHAIN): " $(GATE_RUN)/scan_case/result.txt

# idle and sustained activity
# The bench's idle test keeps hb_cs_n high for 20 us from about 3.3 us. The DRAM refreshes every
# tREFI (650 core cycles, 7.8 us), at 8.8 and 16.6 us, each time leaving power-down about 70 ns
# before the REFRESH and entering it again about 360 ns after. The idle window is one whole
# interval around the second refresh, so it holds one refresh with its exit and entry. The workload
# streams read hits from about 17 us to 49 us. The summary of each window, with the DRAM commands
# that the bench decodes at the DFI outputs, lets idle_power.py hold the state to these descriptions.
IDLE_POWER_LIMIT := 0.15
IDLE_POWER_REFRESH_NS := 7800
IDLE_POWER_THREADS := 2
IDLE_POWER_SCOPE := phb_idle_power_tb/bench/dut
IDLE_POWER_RUN_idle := +test=idle +dump_from_ns=12000 +dump_to_ns=19800
IDLE_POWER_RUN_sustained := +test=workload +dump_from_ns=20000 +dump_to_ns=25000

# The cells' own signals are traced, because the VCD reader takes activity from instance pins. The
# scope given to $$dumpvars is ignored in Verilator, so the bench units are left out of the trace
# here. The two files above the design stay in, because turning off a file turns off its instances.
GATE_TRACE = --trace --trace-underscore $(@D)/bench_untraced.vlt
GATE_UNTRACED := $(filter-out tb/pollucite_hbb_tb.sv,$(GATE_BENCH))

$(GATE_RUN)/power/Vphb_idle_power_tb: $(GATE_RUN)/netlist.v $(GATE_RUN)/cells.sv $(GATE_SRAM_MODELS) \
  $(GATE_BENCH) scripts/idle_power_tb.sv scripts/gate_sim.mk
	@mkdir -p $(@D)
	@printf '`verilator_config\n' > $(@D)/bench_untraced.vlt
	@for file in $(GATE_UNTRACED); do printf 'tracing_off -file "*%s"\n' $$file; done >> $(@D)/bench_untraced.vlt
	$(call gate_verilate,$(@D),phb_idle_power_tb,$<,$(GATE_BENCH) scripts/idle_power_tb.sv,$(GATE_TRACE))

$(GATE_RUN)/%.vcd: $(GATE_RUN)/power/Vphb_idle_power_tb scripts/gate_sim.mk
	@timeout $(GATE_SIM_TIMEOUT_S) $< $(IDLE_POWER_RUN_$*) +period_ns=10 +dump_file=$@.partial \
	  > $(GATE_RUN)/$*.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || [ ! -s $@.partial ]; then \
	    echo "idle-power: FAIL $* simulation ended with status $$status, see $(GATE_RUN)/$*.log"; \
	    rm -f $@.partial; exit 1; fi
	@mv $@.partial $@

# power of one state: state, VCD, result path without extension
idle_power_session = IDLE_POWER_DB=$(DB) IDLE_POWER_SPEF=$(SPEF) IDLE_POWER_ESTIMATE=$(IDLE_POWER_ESTIMATE) \
  IDLE_POWER_STATE=$(1) IDLE_POWER_VCD=$(2) IDLE_POWER_SCOPE=$(IDLE_POWER_SCOPE) IDLE_POWER_RESULT=$(3).result \
  timeout $(GATE_TOOL_TIMEOUT_S) $(GATE_OPENROAD) -threads $(IDLE_POWER_THREADS) scripts/idle_power.tcl > $(3).log 2>&1

# Both states are analysed side by side with IDLE_POWER_THREADS threads each. IDLE_POWER_ESTIMATE=1
# allows a run without SPEF on placement parasitics, for development only, and such a run never passes.
idle-power:
	$(call gate_need_db,idle-power)
	$(call gate_need_spef,idle-power)
	@$(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST)) GATE_CHECK=idle-power \
	  $(GATE_RUN)/idle.vcd $(GATE_RUN)/sustained.vcd
	@rm -f $(GATE_RUN)/power_idle.result $(GATE_RUN)/power_sustained.result
	@$(call idle_power_session,idle,$(GATE_RUN)/idle.vcd,$(GATE_RUN)/power_idle) & \
	  $(call idle_power_session,sustained,$(GATE_RUN)/sustained.vcd,$(GATE_RUN)/power_sustained) & \
	  wait; grep -h "^idle-power: [FN]" $(GATE_RUN)/power_idle.log $(GATE_RUN)/power_sustained.log || true
	@python3 scripts/idle_power.py $(GATE_RUN)/power_idle.result $(GATE_RUN)/idle.log \
	  $(GATE_RUN)/power_sustained.result $(GATE_RUN)/sustained.log $(IDLE_POWER_LIMIT) $(IDLE_POWER_REFRESH_NS)

# The case gives the sustained-read activity as the idle one, a ratio of 100%. It then simulates
# the idle test over the window of tests/cases, which holds no refresh, and that window must fail.
IDLE_POWER_CASE_WINDOW := tests/cases/idle_power_window_without_refresh.args

idle-power-case:
	$(call gate_need_db,idle-power-case)
	$(call gate_need_spef,idle-power-case)
	@$(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST)) GATE_CHECK=idle-power $(GATE_RUN)/sustained.vcd
	@rm -f $(GATE_RUN)/power_case_idle.result $(GATE_RUN)/power_sustained.result
	@$(call idle_power_session,idle,$(GATE_RUN)/sustained.vcd,$(GATE_RUN)/power_case_idle) & \
	  $(call idle_power_session,sustained,$(GATE_RUN)/sustained.vcd,$(GATE_RUN)/power_sustained) & \
	  wait; grep -h "^idle-power: [FN]" $(GATE_RUN)/power_case_idle.log $(GATE_RUN)/power_sustained.log || true
	@python3 scripts/idle_power.py $(GATE_RUN)/power_case_idle.result $(GATE_RUN)/sustained.log \
	  $(GATE_RUN)/power_sustained.result $(GATE_RUN)/sustained.log $(IDLE_POWER_LIMIT) $(IDLE_POWER_REFRESH_NS) \
	  > $(GATE_RUN)/power_case.txt; \
	  status=$$?; cat $(GATE_RUN)/power_case.txt; \
	  test $$status -eq 1 && grep -q "^idle-power: FAIL ratio 1.0000: " $(GATE_RUN)/power_case.txt
	@test -s $(IDLE_POWER_CASE_WINDOW) || (echo "idle-power: FAIL no case window $(IDLE_POWER_CASE_WINDOW)"; exit 1)
	@timeout $(GATE_SIM_TIMEOUT_S) $(GATE_RUN)/power/Vphb_idle_power_tb $$(cat $(IDLE_POWER_CASE_WINDOW)) +period_ns=10 \
	  +dump_file=$(GATE_RUN)/case_window.vcd > $(GATE_RUN)/case_window.log 2>&1 \
	  || (echo "idle-power: FAIL case window simulation, see $(GATE_RUN)/case_window.log"; exit 1)
	@python3 scripts/idle_power.py $(GATE_RUN)/power_case_idle.result $(GATE_RUN)/case_window.log \
	  $(GATE_RUN)/power_sustained.result $(GATE_RUN)/sustained.log $(IDLE_POWER_LIMIT) $(IDLE_POWER_REFRESH_NS) \
	  > $(GATE_RUN)/power_case_window.txt; \
	  status=$$?; cat $(GATE_RUN)/power_case_window.txt; rm -f $(GATE_RUN)/case_window.vcd; \
	  test $$status -eq 1 && grep -q "^idle-power: FAIL idle window .* has no REFRESH command$$" \
	    $(GATE_RUN)/power_case_window.txt
