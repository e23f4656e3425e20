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

# mux phases on the routed netlist
# DB and SPEF name a routed database and its parasitics, and SPEF_FAST may give other parasitics for
# ff. One OpenROAD session per corner writes the SDF, and the ss session also the netlist. The ss run takes the late delays of its SDF and the ff
# run the early ones. Each corner runs every offset in one simulation, because Icarus takes about 40
# minutes to annotate the netlist, and the two corners run side by side.
MUX_PHASE_GATES_RUN = $(SIM_DIR)/mux_phase_gates/$(subst /,_,$(basename $(patsubst $(ROOT)/%,%,$(abspath $(DB)))))
MUX_PHASE_GATES_CORNERS := ss ff
MUX_PHASE_GATES_DELAYS_ss := max
MUX_PHASE_GATES_DELAYS_ff := min
MUX_PHASE_GATES_SPEF_ss = $(SPEF)
MUX_PHASE_GATES_SPEF_ff = $(or $(SPEF_FAST),$(SPEF))
MUX_PHASE_GATES_TIMEOUT_S := 14400
MUX_PHASE_GATES_OPENROAD := timeout 1800 openroad -no_init -exit -threads 1
SIM_TIMING_MODELS := $(SIM_KIT)/sky130_fd_sc_hd/verilog/primitives.v $(SIM_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

# The mux output is the NAND3's Y pin, under the plain name that scripts/mux_phase_gates.tcl gives it.
MUX_PHASE_GATES_MUX := u_clocks_u_core_mux_u_nand_out_u_nand
MUX_PHASE_GATES_OUTPUT := dut.$(MUX_PHASE_GATES_MUX).Y

# Beside the 6.0 ns row each corner gets two more. The phases around every switch must be as long as
# the steady ones of the same netlist, and the shortest phase must exceed the largest minimum pulse
# width of the core tree's sinks. Icarus places every edge on the bench's 1 ps grid and the log
# rounds to 1 ps, so a phase made by the same arcs may read one step shorter at each end. The
# switch phases are therefore allowed 2 ps below the steady ones.
MUX_PHASE_GATES_TOLERANCE_NS := 0.002
MUX_PHASE_GATES_PERIOD_NS := 12
MUX_PHASE_GATES_LOG = $(MUX_PHASE_GATES_RUN)/$(1)/mux_phase_$(shell echo $(MUX_PHASE_OFFSETS_NS) | tr ' ' _).log

.PHONY: mux-phase-gates mux-phase-gates-case mux-phase-gates-switch-case

define mux_phase_gates_need
	@case "$(origin DB)" in "command line"|environment*) ;; \
	  *) echo "mux-phase-gates: FAIL DB=path/to.odb is required"; exit 1;; esac
	@test -f "$(DB)" || (echo "mux-phase-gates: FAIL no database $(DB)"; exit 1)
	@test -n "$(SPEF)" -a -f "$(SPEF)" || (echo "mux-phase-gates: FAIL SPEF=path/to.spef is required"; exit 1)
	@test -z "$(SPEF_FAST)" -o -f "$(SPEF_FAST)" || (echo "mux-phase-gates: FAIL no SPEF $(SPEF_FAST)"; exit 1)
endef

$(MUX_PHASE_GATES_RUN)/%.sdf: $(DB) $(SPEF) $(SPEF_FAST) scripts/mux_phase_gates.tcl
	@mkdir -p $(@D)
	@MUX_PHASE_DB=$(DB) MUX_PHASE_SPEF=$(MUX_PHASE_GATES_SPEF_$*) MUX_PHASE_CORNER=$* MUX_PHASE_SDF=$@ \
	  MUX_PHASE_OUTPUT=$(MUX_PHASE_GATES_MUX)/Y MUX_PHASE_PULSE_WIDTH=$(@D)/$*.pulse \
	  MUX_PHASE_NETLIST=$(if $(filter ss,$*),$(@D)/netlist.v) $(MUX_PHASE_GATES_OPENROAD) scripts/mux_phase_gates.tcl \
	  > $(@D)/sdf_$*.log 2>&1; status=$$?; grep "^mux-phase-gates:" $(@D)/sdf_$*.log; \
	  if [ $$status -ne 0 ] || [ ! -s $@ ]; then \
	    echo "mux-phase-gates: FAIL no SDF for $*, see $(@D)/sdf_$*.log"; rm -f $@; exit 1; fi

$(MUX_PHASE_GATES_RUN)/netlist.v: $(MUX_PHASE_GATES_RUN)/ss.sdf
	@test -s $@ || (echo "mux-phase-gates: FAIL no netlist $@"; exit 1)
	@touch $@

$(MUX_PHASE_GATES_RUN)/%.pulse: $(MUX_PHASE_GATES_RUN)/%.sdf
	@test -s $@ || (echo "mux-phase-gates: FAIL no pulse widths $@"; exit 1)
	@touch $@

# Icarus takes the specify paths and wire delays, and warns that it skips the timing checks.
$(MUX_PHASE_GATES_RUN)/%.vvp: $(MUX_PHASE_BENCH) $(MUX_PHASE_GATES_RUN)/netlist.v $(SIM_SRAM_MODELS) $(SIM_TIMING_MODELS)
	iverilog -g2012 -gno-assertions -gspecify -ginterconnect -T$(MUX_PHASE_GATES_DELAYS_$*) -DMUX_PHASE_SDF \
	  -DMUX_PHASE_OUTPUT=$(MUX_PHASE_GATES_OUTPUT) -s phb_mux_phase_tb -o $@ $^ > $(@D)/build_$*.log 2>&1 \
	  || (grep -v "Timing checks are not supported" $(@D)/build_$*.log | tail -20; rm -f $@; exit 1)

# judgement of one corner's switch and pulse-width rows: corner, log
mux_phase_gates_judge = tclsh scripts/mux_phase_gates.tcl judge $(1) $(2) $(MUX_PHASE_GATES_RUN)/$(1).pulse \
  $(MUX_PHASE_GATES_TOLERANCE_NS) $(MUX_PHASE_GATES_PERIOD_NS)

# A log left from an earlier run is removed first, so that the rows never judge it.
mux-phase-gates:
	$(mux_phase_gates_need)
	@$(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	  $(foreach corner,$(MUX_PHASE_GATES_CORNERS),$(MUX_PHASE_GATES_RUN)/$(corner).sdf $(MUX_PHASE_GATES_RUN)/$(corner).pulse \
	    $(MUX_PHASE_GATES_RUN)/$(corner).vvp)
	@$(foreach corner,$(MUX_PHASE_GATES_CORNERS),rm -f $(call MUX_PHASE_GATES_LOG,$(corner));) \
	for corner in $(MUX_PHASE_GATES_CORNERS); do \
	  ( tclsh scripts/mux_phase.tcl -sdf $(MUX_PHASE_GATES_RUN)/$$corner.sdf $(MUX_PHASE_GATES_RUN)/$$corner.vvp \
	      $(MUX_PHASE_GATES_RUN)/$$corner $(MUX_PHASE_LIMIT_NS) $(MUX_PHASE_GATES_TIMEOUT_S) $(MUX_PHASE_OFFSETS_NS) \
	      > $(MUX_PHASE_GATES_RUN)/$$corner.txt 2>&1; \
	    $(call mux_phase_gates_judge,$$corner,$(call MUX_PHASE_GATES_LOG,$$corner)) $(MUX_PHASE_OFFSETS_NS) \
	      >> $(MUX_PHASE_GATES_RUN)/$$corner.txt 2>&1 ) & \
	done; wait
	@status=0; for corner in $(MUX_PHASE_GATES_CORNERS); do \
	  echo "mux-phase-gates: $$corner corner"; cat $(MUX_PHASE_GATES_RUN)/$$corner.txt; \
	  grep -q "^mux-phase: PASS" $(MUX_PHASE_GATES_RUN)/$$corner.txt || status=1; \
	  for row in switch pulse-width; do \
	    grep -q "^mux-phase-gates: $$row $$corner PASS " $(MUX_PHASE_GATES_RUN)/$$corner.txt || status=1; \
	  done; \
	done; exit $$status

# The case annotates the ss netlist with an SDF that keeps the database's escaped names, as
# write_sdf gives them. Icarus must fail to place it, and the mux output must show no delay.
MUX_PHASE_GATES_CASE := tests/cases/mux_phase_gates_database_names.sdf

mux-phase-gates-case:
	$(mux_phase_gates_need)
	@$(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(MUX_PHASE_GATES_RUN)/ss.vvp
	@tclsh scripts/mux_phase.tcl -sdf $(MUX_PHASE_GATES_CASE) $(MUX_PHASE_GATES_RUN)/ss.vvp $(MUX_PHASE_GATES_RUN)/case \
	  $(MUX_PHASE_LIMIT_NS) $(MUX_PHASE_GATES_TIMEOUT_S) 9 > $(MUX_PHASE_GATES_RUN)/case.txt 2>&1; \
	  status=$$?; cat $(MUX_PHASE_GATES_RUN)/case.txt; \
	  test $$status -eq 1 && grep -q "lines of SDF annotation problems" $(MUX_PHASE_GATES_RUN)/case.txt \
	    && grep -q "so the SDF was not applied" $(MUX_PHASE_GATES_RUN)/case.txt

# The switch case sets the clock-to-output of dfi_fast's enable flop to 8 ns in a copy of the ss
# SDF. The enable then reaches the NAND while dfi_fast is high, which cuts the last fast high phase
# before a switch to slow and the first one after reset or a switch to fast, and leaves the steady
# phases as they are. The switch row must fail on a high phase.
MUX_PHASE_GATES_SWITCH_CASE := tests/cases/mux_phase_gates_late_fast_enable.sdf
MUX_PHASE_GATES_SWITCH_DIR = $(MUX_PHASE_GATES_RUN)/switch_case
MUX_PHASE_GATES_SWITCH_OFFSET_NS := 9

mux-phase-gates-switch-case:
	$(mux_phase_gates_need)
	@$(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(MUX_PHASE_GATES_RUN)/ss.sdf \
	  $(MUX_PHASE_GATES_RUN)/ss.pulse $(MUX_PHASE_GATES_RUN)/ss.vvp
	@tail -1 $(MUX_PHASE_GATES_RUN)/ss.sdf | grep -qx ')' \
	  || (echo "mux-phase-gates: FAIL $(MUX_PHASE_GATES_RUN)/ss.sdf does not end its DELAYFILE on the last line"; exit 1)
	@rm -rf $(MUX_PHASE_GATES_SWITCH_DIR) && mkdir -p $(MUX_PHASE_GATES_SWITCH_DIR)
	@sed '$$d' $(MUX_PHASE_GATES_RUN)/ss.sdf > $(MUX_PHASE_GATES_SWITCH_DIR)/ss.sdf
	@sed -n '/^ (CELL/,$$p' $(MUX_PHASE_GATES_SWITCH_CASE) >> $(MUX_PHASE_GATES_SWITCH_DIR)/ss.sdf
	@tclsh scripts/mux_phase.tcl -sdf $(MUX_PHASE_GATES_SWITCH_DIR)/ss.sdf $(MUX_PHASE_GATES_RUN)/ss.vvp \
	  $(MUX_PHASE_GATES_SWITCH_DIR) $(MUX_PHASE_LIMIT_NS) $(MUX_PHASE_GATES_TIMEOUT_S) $(MUX_PHASE_GATES_SWITCH_OFFSET_NS) \
	  > $(MUX_PHASE_GATES_SWITCH_DIR)/result.txt 2>&1; \
	  $(call mux_phase_gates_judge,ss,$(MUX_PHASE_GATES_SWITCH_DIR)/mux_phase_$(MUX_PHASE_GATES_SWITCH_OFFSET_NS).log) \
	    $(MUX_PHASE_GATES_SWITCH_OFFSET_NS) >> $(MUX_PHASE_GATES_SWITCH_DIR)/result.txt 2>&1; \
	  status=$$?; cat $(MUX_PHASE_GATES_SWITCH_DIR)/result.txt; \
	  test $$status -eq 1 && grep -q "^mux-phase-gates: switch ss FAIL high phase of .* shorter than the steady" \
	    $(MUX_PHASE_GATES_SWITCH_DIR)/result.txt
