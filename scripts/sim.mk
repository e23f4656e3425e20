# Script simulations in Icarus: core clock mux phases across rate changes, and the four-state reset run

SIM_DIR := $(BUILD)/scripts
SIM_KIT := $(PDK_ROOT)/sky130A/libs.ref
SIM_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM_SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SIM_SRAM_MODELS := $(foreach macro,$(SIM_SRAMS),$(SIM_DIR)/kit/$(macro).v)
SIM_CELL_MODELS := $(SIM_KIT)/sky130_fd_sc_hd/verilog/primitives.v $(SIM_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SIM_TIMEOUT_S := 300

# Concurrent assertions are dropped, because Icarus does not support them.
SIM_IVERILOG := iverilog -g2012 -gno-assertions -DFUNCTIONAL -DUNIT_DELAY=

.PHONY: mux-phase mux-phase-case fourstate fourstate-case

# SRAM models
# Icarus cannot bind the memory reads inside the kit model's $display calls, so the copy keeps each
# call's condition with an empty statement. The model has no timescale of its own.
$(SIM_DIR)/kit/%.v: $(SIM_KIT)/sky130_sram_macros/verilog/%.v
	@mkdir -p $(@D)
	sed -E -e 's/\$$display\(.*\);/;/' -e '1i `timescale 1ns/1ps' $< > $@
	! grep -q '\$$display' $@

SIM_RTL_ICARUS := $(SIM_RTL)
SIM_MODELS := $(SIM_SRAM_MODELS) $(SIM_CELL_MODELS)

# mux phases
# Each run switches to slow and back under host traffic, with dfi_slow rising the offset after dfi_fast.
MUX_PHASE_OFFSETS_NS := 0 2.5 6 9 13.5 18
MUX_PHASE_LIMIT_NS := 6.0
MUX_PHASE_BENCH := scripts/sim_host.sv scripts/mux_phase_tb.sv

$(SIM_DIR)/mux_phase.vvp: $(MUX_PHASE_BENCH) $(SIM_RTL_ICARUS) $(SIM_MODELS)
	@mkdir -p $(@D)
	$(SIM_IVERILOG) -s phb_mux_phase_tb -o $@ $^ > $(SIM_DIR)/mux_phase_build.log 2>&1 \
	  || (tail -20 $(SIM_DIR)/mux_phase_build.log; rm -f $@; exit 1)

mux-phase: $(SIM_DIR)/mux_phase.vvp
	tclsh scripts/mux_phase.tcl $< $(SIM_DIR)/mux_phase $(MUX_PHASE_LIMIT_NS) $(SIM_TIMEOUT_S) $(MUX_PHASE_OFFSETS_NS)

# The case replaces the mux with one whose select reaches the NAND stage at once, which must give
# short phases at the output.
MUX_PHASE_CASE := tests/cases/mux_phase_unsynchronised_select.sv

$(SIM_DIR)/mux_phase_case.vvp: $(MUX_PHASE_BENCH) $(SIM_RTL_ICARUS) $(MUX_PHASE_CASE) $(SIM_MODELS)
	@mkdir -p $(@D)
	$(SIM_IVERILOG) -s phb_mux_phase_tb -o $@ $(filter-out rtl/phb_core_clock_mux.sv,$^) \
	  > $(SIM_DIR)/mux_phase_case_build.log 2>&1 || (tail -20 $(SIM_DIR)/mux_phase_case_build.log; rm -f $@; exit 1)

mux-phase-case: $(SIM_DIR)/mux_phase_case.vvp
	tclsh scripts/mux_phase.tcl $< $(SIM_DIR)/mux_phase_case $(MUX_PHASE_LIMIT_NS) $(SIM_TIMEOUT_S) 9 \
	  > $(SIM_DIR)/mux_phase_case.out; status=$$?; cat $(SIM_DIR)/mux_phase_case.out; \
	  test $$status -eq 1 && grep -q "phase of .* is under" $(SIM_DIR)/mux_phase_case.out

# four-state reset
# NETLIST=path runs the same bench on a synthesized netlist with the kit's cell models.
NETLIST ?=
FOURSTATE_DUT := $(if $(NETLIST),$(NETLIST),$(SIM_RTL_ICARUS))
FOURSTATE_NAME := fourstate$(if $(NETLIST),_netlist)

fourstate: scripts/sim_host.sv scripts/fourstate_tb.sv $(SIM_MODELS) $(if $(NETLIST),,$(SIM_RTL_ICARUS))
	@test -f "$(firstword $(FOURSTATE_DUT))" || (echo "fourstate: FAIL no design at $(firstword $(FOURSTATE_DUT))"; exit 1)
	@mkdir -p $(SIM_DIR)
	$(SIM_IVERILOG) -s phb_fourstate_tb -o $(SIM_DIR)/$(FOURSTATE_NAME).vvp scripts/sim_host.sv scripts/fourstate_tb.sv \
	  $(FOURSTATE_DUT) $(SIM_MODELS) > $(SIM_DIR)/$(FOURSTATE_NAME)_build.log 2>&1 \
	  || (tail -20 $(SIM_DIR)/$(FOURSTATE_NAME)_build.log; rm -f $(SIM_DIR)/$(FOURSTATE_NAME).vvp; exit 1)
	tclsh scripts/fourstate.tcl $(SIM_DIR)/$(FOURSTATE_NAME).vvp $(SIM_DIR)/$(FOURSTATE_NAME).log $(SIM_TIMEOUT_S)

# The case is a small netlist whose dfi_cke_p0 comes from a flop without reset.
fourstate-case:
	@mkdir -p $(SIM_DIR)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) fourstate NETLIST=tests/cases/fourstate_unreset_output.v > $(SIM_DIR)/fourstate_case.out 2>&1; \
	  status=$$?; cat $(SIM_DIR)/fourstate_case.out; \
	  test $$status -ne 0 && grep -q "^fourstate: FAIL control output dfi_cke_p0 is x" $(SIM_DIR)/fourstate_case.out
