# Hand-off views of the final database: make views, or make views DB=X.odb GDS=X.gds

VIEWS_DIR := $(BUILD)/views
VIEWS_NAME := $(VIEWS_DIR)/pollucite_hbb
VIEWS_DB = $(if $(filter command line,$(origin DB)),$(DB),$(FINAL_DB))
VIEWS_GDS = $(if $(filter command line,$(origin GDS)),$(GDS),$(FLOW_DIR)/final.gds)
VIEWS_OPENROAD := openroad -no_init -threads 1 -exit
VIEWS_JOBS := 2

# corners
# Each corner pairs the kit's Liberty with the extraction rules that sign-off times it
# with. The SRAMs have only a typical view, which every corner reads unchanged, as the
# tree script and sign-off do.
VIEWS_MODES := fast slow shift
VIEWS_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_RC.ss_100C_1v60 := max
VIEWS_RC.tt_025C_1v80 := nom
VIEWS_RC.ff_n40C_1v95 := min
VIEWS_SDC_CORNER := tt_025C_1v80
VIEWS_LIBERTY_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
VIEWS_SRAM_LIBERTY := $(foreach macro,$(SRAMS),$(SRAM_VIEWS)/lib/$(macro)_TT_1p8V_25C.lib)
VIEWS_RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
VIEWS_VIA_PARAMETERS := $(PDK_ROOT)/sky130A/libs.tech/ngspice/r+c/res_typical__cap_typical.spice
views_liberty = $(VIEWS_LIBERTY_DIR)/sky130_fd_sc_hd__$(1).lib $(VIEWS_SRAM_LIBERTY)

VIEWS_FILES := $(VIEWS_NAME).gds $(VIEWS_NAME).lef $(VIEWS_NAME).v $(VIEWS_NAME)_power.v \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_NAME)_rc$(VIEWS_RC.$(corner)).spef) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_NAME)_$(mode).sdc) \
  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_NAME)_$(mode)_$(corner).lib))

.PHONY: views views-files

# One OpenROAD session, with its settings already exported. Its log keeps every line, and
# the session counts only if it ends with its own last line.
views_session = log=$(VIEWS_DIR)/logs/$(1).log; \
  $(VIEWS_OPENROAD) scripts/views.tcl > $$log 2>&1; status=$$?; \
  grep -E "^(views: (FAIL|note|pins|supply|insertion|model)|Error|\[ERROR)" $$log; \
  test $$status -eq 0 && grep -q "^views: done" $$log || { echo "views: FAIL session $(1), see $$log"; exit 1; }

# GDS
$(VIEWS_NAME).gds:
	cp $(VIEWS_GDS) $@

# abstract and netlists
$(VIEWS_NAME).lef $(VIEWS_NAME).v $(VIEWS_NAME)_power.v &: scripts/views.tcl flow/settings.tcl
	@export VIEWS_STEP=layout VIEWS_DB=$(VIEWS_DB) VIEWS_LEF=$(VIEWS_NAME).lef VIEWS_NETLIST=$(VIEWS_NAME).v \
	  VIEWS_POWER_NETLIST=$(VIEWS_NAME)_power.v; \
	$(call views_session,layout)

# parasitics, one session for each set of rules
$(VIEWS_NAME)_rc%.spef: scripts/views.tcl
	@export VIEWS_STEP=extract VIEWS_DB=$(VIEWS_DB) VIEWS_RULES=$(VIEWS_RULES_DIR)/rules.openrcx.sky130A.$*.calibre \
	  VIEWS_VIA_PARAMETERS=$(VIEWS_VIA_PARAMETERS) VIEWS_SPEF=$@; \
	$(call views_session,extract_rc$*)

# constraints as sign-off reads them
$(VIEWS_NAME)_%.sdc: scripts/views.tcl constraints/%.sdc
	@export VIEWS_STEP=sdc VIEWS_DB=$(VIEWS_DB) VIEWS_LIBERTY="$(call views_liberty,$(VIEWS_SDC_CORNER))" \
	  VIEWS_MODE_SDC=constraints/$*.sdc VIEWS_SDC=$@; \
	$(call views_session,sdc_$*)

# timing models
# Every mode and corner gets a session of its own with only that corner's Liberty, since
# with several corners loaded the model takes its clock-to-output from the slowest one.
define views_model
$(VIEWS_NAME)_$(1)_$(2).lib: $(VIEWS_NAME)_rc$(VIEWS_RC.$(2)).spef scripts/views.tcl constraints/$(1).sdc
	@export VIEWS_STEP=model VIEWS_DB=$$(VIEWS_DB) VIEWS_LIBERTY="$(call views_liberty,$(2))" \
	  VIEWS_MODE_SDC=constraints/$(1).sdc VIEWS_SPEF=$$< VIEWS_MODEL=$$@ VIEWS_LABEL=$(1)_$(2); \
	$$(call views_session,model_$(1)_$(2))
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,$(mode),$(corner)))))

views-files: $(VIEWS_FILES)

# Every view is built afresh from the database, and the target fails if a session fails
# or a view is missing.
views:
	@test -f "$(VIEWS_DB)" || { echo "views: FAIL no database $(VIEWS_DB)"; exit 1; }
	@test -f "$(VIEWS_GDS)" || { echo "views: FAIL no GDS $(VIEWS_GDS)"; exit 1; }
	@rm -rf $(VIEWS_DIR)
	@mkdir -p $(VIEWS_DIR)/logs
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -j$(VIEWS_JOBS) -k views-files || status=1; \
	for view in $(VIEWS_FILES); do \
	  test -s $$view || { echo "views: FAIL $$view is missing"; status=1; }; \
	done; \
	echo "views: $(words $(VIEWS_FILES)) views of $(VIEWS_DB) expected, exit $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status
