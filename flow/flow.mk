# Flow stages: ORFS synthesis, then the project's own OpenROAD stages

FLOW_DIR := $(BUILD)/flow
ORFS_WORK := $(FLOW_DIR)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/sky130hd/pollucite_hbb/base
KIT_COPY := $(FLOW_DIR)/kit
SRAM_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
THREADS := 8
OPENROAD := openroad -no_init -threads $(THREADS) -exit
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard constraints/*.sdc)

# Each stage depends on a hash of its inputs, which is rewritten only when the
# content changes, so a fresh checkout does not rebuild what it already has.
define input_hash
	@mkdir -p $(@D); sha256sum $(filter-out FORCE,$^) > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

.PHONY: FORCE synth floorplan place kit

# SRAM views
# Inputs get an antenna gate area, so that the router protects the nets that reach them.
$(KIT_COPY)/%.lef: $(SRAM_VIEWS)/lef/%.lef
	@mkdir -p $(@D)
	sed -e 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

# The 0.04 ns slew limit on address and mask pins is met by no cell, and stops repair
# at the slow corner. The SDC sets a max transition instead, and sign-off holds the pins
# to the original limit.
$(KIT_COPY)/%_TT_1p8V_25C.lib: $(SRAM_VIEWS)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

KIT_FILES := $(foreach macro,$(SRAMS),$(KIT_COPY)/$(macro).lef $(KIT_COPY)/$(macro)_TT_1p8V_25C.lib)
kit: $(KIT_FILES)

# synthesis
$(FLOW_DIR)/synth.hash: design.json $(RTL_FILES) flow/config.mk $(KIT_FILES) FORCE
	$(input_hash)

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/synth.hash
	rm -rf $(ORFS_WORK)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
	  NUM_CORES=$(THREADS) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/sky130hd/pollucite_hbb/base/synth_stat.txt $(FLOW_DIR)/1_synth_stat.txt

synth: $(FLOW_DIR)/1_synth.v

# floorplan: outline, macros, pins and taps, then scan flops, then the power grid
# LAYOUT_VARIANT names a settings file under flow/variants; the released flow sets none.
# ORFS reads FLOW_VARIANT as the name of its results folder, so the name differs.
LAYOUT_VARIANT ?=
FLOW_SCRIPTS := flow/settings.tcl flow/checks.tcl flow/libraries.tcl flow/cell_setup.tcl flow/corner_modes.tcl \
  $(if $(LAYOUT_VARIANT),flow/variants/$(LAYOUT_VARIANT).tcl)
export FLOW_DIR LAYOUT_VARIANT

$(FLOW_DIR)/floorplan.hash: $(FLOW_DIR)/1_synth.v $(FLOW_SCRIPTS) flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl \
  $(SDC_FILES) FORCE
	$(input_hash)

$(FLOW_DIR)/2_3_pdn.odb: $(FLOW_DIR)/floorplan.hash
	$(OPENROAD) -log $(FLOW_DIR)/2_1_floorplan.log flow/floorplan.tcl
	$(OPENROAD) -log $(FLOW_DIR)/2_2_scan.log flow/scan.tcl
	$(OPENROAD) -log $(FLOW_DIR)/2_3_pdn.log flow/pdn.tcl

floorplan: $(FLOW_DIR)/2_3_pdn.odb

# placement: global with scan stitching, then repair and detailed placement
PLACE_INPUTS := $(FLOW_SCRIPTS) flow/place.tcl flow/stitch.tcl flow/scan_free.sdc $(SDC_FILES)

$(FLOW_DIR)/global_place.hash: $(FLOW_DIR)/2_3_pdn.odb $(PLACE_INPUTS) FORCE
	$(input_hash)

$(FLOW_DIR)/3_1_global.odb: $(FLOW_DIR)/global_place.hash
	PLACE_STEP=global $(OPENROAD) -log $(FLOW_DIR)/3_1_global.log flow/place.tcl

$(FLOW_DIR)/detail_place.hash: $(FLOW_DIR)/3_1_global.odb $(PLACE_INPUTS) FORCE
	$(input_hash)

$(FLOW_DIR)/3_2_detail.odb: $(FLOW_DIR)/detail_place.hash
	PLACE_STEP=detail $(OPENROAD) -log $(FLOW_DIR)/3_2_detail.log flow/place.tcl

.PHONY: global-place
global-place: $(FLOW_DIR)/3_1_global.odb
place: $(FLOW_DIR)/3_2_detail.odb

# floorplan check
PLACED_DB ?= $(FLOW_DIR)/3_2_detail.odb
CHECK_FLOORPLAN := openroad -no_init -threads 1 -exit scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-fails timing-report ci

check-floorplan: $(PLACED_DB)
	FLOORPLAN_SETTINGS=flow/settings.tcl FLOORPLAN_DB=$(FLOW_DIR)/2_1_floorplan.odb PLACED_DB=$(PLACED_DB) \
	  $(CHECK_FLOORPLAN)

# The check must reject settings with the south macro row upright.
check-floorplan-fails: $(PLACED_DB)
	! FLOORPLAN_SETTINGS=tests/cases/floorplan_south_row_upright.tcl FLOORPLAN_DB=$(FLOW_DIR)/2_1_floorplan.odb \
	  PLACED_DB=$(PLACED_DB) $(CHECK_FLOORPLAN) > $(FLOW_DIR)/check_floorplan_fails.log 2>&1
	grep -q "FAIL settings: south row orientation R0" $(FLOW_DIR)/check_floorplan_fails.log

# placed timing by mode
timing-report: $(PLACED_DB)
	@mkdir -p $(FLOW_DIR)/reports
	for mode in fast slow shift; do \
	  MODE=$$mode openroad -no_init -threads $(THREADS) -exit flow/report_timing.tcl \
	    > $(FLOW_DIR)/reports/3_place_$$mode.txt 2>&1 || exit 1; \
	  grep -A3 "^mode " $(FLOW_DIR)/reports/3_place_$$mode.txt; \
	done

# continuous integration
# The flow stops after global placement, where the chains are stitched.
CI_PLACED_DB := $(FLOW_DIR)/3_1_global.odb

# The function checks and the bench's internal checks run beside the flow, and their logs
# follow the flow's.
ci:
	@mkdir -p build/ci
	@signoff run signoff/pollucite_hbb.toml --only lock,design,bench,coverage,mutants --out build/ci/function \
	  > build/ci/function.log 2>&1 & function=$$!; \
	$(MAKE) internal-checks internal-checks-case > build/ci/internal.log 2>&1 & internal=$$!; \
	flow=0; \
	$(MAKE) global-place && \
	  signoff run signoff/pollucite_hbb.toml --early $(CI_PLACED_DB) --out build/ci/early && \
	  $(MAKE) check-floorplan check-floorplan-fails PLACED_DB=$(CI_PLACED_DB) || flow=1; \
	wait $$function; checks=$$?; \
	wait $$internal; internal_checks=$$?; \
	cat build/ci/function.log build/ci/internal.log; \
	echo "ci: flow and early run exit $$flow, function checks exit $$checks, internal checks exit $$internal_checks"; \
	test $$flow -eq 0 && test $$checks -eq 0 && test $$internal_checks -eq 0
