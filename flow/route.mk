# Flow stages after placement: clock tree, routing and GDS, then the full sign-off run

ROUTE_THREADS := 8
ROUTE_OPENROAD := openroad -no_init -threads $(ROUTE_THREADS) -exit
ROUTE_INPUTS := $(FLOW_SCRIPTS) flow/scan_free.sdc $(SDC_FILES)

.PHONY: cts route eco trim size ports gds signoff clock-tree clock-tree-case

# clock tree and post-tree repair
# The tree stage repairs fast mode; shift and slow mode then get their own hold repair,
# each in a session of its own, and a last fast pass repairs what those changed.
$(FLOW_DIR)/cts.hash: $(FLOW_DIR)/3_2_detail.odb $(ROUTE_INPUTS) flow/cts.tcl flow/cts_inverting.tcl flow/mode_repair.tcl FORCE
	$(input_hash)

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/cts.hash
	$(ROUTE_OPENROAD) -log $(FLOW_DIR)/4_1_cts.log flow/cts.tcl
	MODE=shift INPUT_DB=$(FLOW_DIR)/4_2_fast.odb OUTPUT_DB=$(FLOW_DIR)/4_3_shift.odb \
	  $(ROUTE_OPENROAD) -log $(FLOW_DIR)/4_3_shift.log flow/mode_repair.tcl
	MODE=slow INPUT_DB=$(FLOW_DIR)/4_3_shift.odb OUTPUT_DB=$(FLOW_DIR)/4_4_slow.odb \
	  $(ROUTE_OPENROAD) -log $(FLOW_DIR)/4_4_slow.log flow/mode_repair.tcl
	MODE=fast INPUT_DB=$(FLOW_DIR)/4_4_slow.odb OUTPUT_DB=$(FLOW_DIR)/4_cts.odb \
	  $(ROUTE_OPENROAD) -log $(FLOW_DIR)/4_5_fast.log flow/mode_repair.tcl

cts: $(FLOW_DIR)/4_cts.odb

# The tree alone, before repair, for make tree-stage. A flow variant with one corner a mode
# (flow/variants) stops its tree stage here.
$(FLOW_DIR)/4_1_tree.odb: $(FLOW_DIR)/cts.hash
	$(ROUTE_OPENROAD) -log $(FLOW_DIR)/4_1_cts.log flow/cts.tcl

.PHONY: tree
tree: $(FLOW_DIR)/4_1_tree.odb

# global routing with repair and antenna layer jumps, then detailed routing, antenna
# diodes, fill and extraction
$(FLOW_DIR)/route.hash: $(FLOW_DIR)/4_cts.odb $(ROUTE_INPUTS) flow/route.tcl FORCE
	$(input_hash)

$(FLOW_DIR)/5_1_global.odb: $(FLOW_DIR)/route.hash
	$(ROUTE_OPENROAD) -log $(FLOW_DIR)/5_1_route.log flow/route.tcl

$(FLOW_DIR)/detail_route.hash: $(FLOW_DIR)/5_1_global.odb $(ROUTE_INPUTS) flow/route_detail.tcl flow/fill.tcl flow/extract.tcl FORCE
	$(input_hash)

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/detail_route.hash
	$(ROUTE_OPENROAD) -log $(FLOW_DIR)/5_2_route.log flow/route_detail.tcl

route: $(FLOW_DIR)/5_route.odb

# ECO on the routed database: the last timing and electrical repair
# Fast mode repairs wires, setup and hold, then shift and slow mode repair hold, each in a
# session of its own on the extracted parasitics of the detailed route. The changed nets
# are then routed again. A second round repeats the three sessions on the parasitics of
# the first round's route, since the nets that a session changes have no parasitics in
# its files and count as wires of no length (run r07_closure: fast setup -2.26 ns before
# the ECO, -2.81 ns after its route); only the second round repairs antennas.
# A routing session that finds a pin without an access point lists the pin's net and
# fails, and is run again with that net routed anew, up to six times. Each try has a
# time limit of two hours (the longest try of runs r08 to r10, with its diode rounds,
# took 86 minutes): in run r10_closure one router worker stayed in its maze search after
# DRT-1231 and the session did not end. A try stopped by the limit is run again.
ECO_MODES = MODE=fast INPUT_DB=$(FLOW_DIR)/$(2).odb OUTPUT_DB=$(FLOW_DIR)/$(3)_1_fast.odb SPEF=$(FLOW_DIR)/$(1) \
	  $(ROUTE_OPENROAD) -log $(FLOW_DIR)/$(3)_1_fast.log flow/eco.tcl && \
	MODE=shift INPUT_DB=$(FLOW_DIR)/$(3)_1_fast.odb OUTPUT_DB=$(FLOW_DIR)/$(3)_2_shift.odb SPEF=$(FLOW_DIR)/$(1) \
	  $(ROUTE_OPENROAD) -log $(FLOW_DIR)/$(3)_2_shift.log flow/eco.tcl && \
	MODE=slow INPUT_DB=$(FLOW_DIR)/$(3)_2_shift.odb OUTPUT_DB=$(FLOW_DIR)/$(3)_3_slow.odb SPEF=$(FLOW_DIR)/$(1) \
	  $(ROUTE_OPENROAD) -log $(FLOW_DIR)/$(3)_3_slow.log flow/eco.tcl
ECO_ROUTE = routed=0; \
	for try in 1 2 3 4 5 6; do \
	  rm -f $(FLOW_DIR)/$(1).odb.retry; \
	  INPUT_DB=$(FLOW_DIR)/$(1).odb OUTPUT=$(2) ANTENNA_ROUNDS=$(3) timeout 7200 \
	    $(ROUTE_OPENROAD) -log $(FLOW_DIR)/$(4)_$$try.log flow/eco_route.tcl; status=$$?; \
	  if test $$status = 0; then routed=1; break; fi; \
	  if test $$status = 124; then echo "ECO routing try $$try stopped after two hours"; continue; fi; \
	  test -f $(FLOW_DIR)/$(1).odb.retry || break; \
	done; test $$routed = 1

$(FLOW_DIR)/eco.hash: $(FLOW_DIR)/5_route.odb $(ROUTE_INPUTS) flow/corner_modes.tcl flow/eco.tcl flow/eco_route.tcl flow/fill.tcl \
  flow/extract.tcl FORCE
	$(input_hash)

$(FLOW_DIR)/6_eco.odb: $(FLOW_DIR)/eco.hash
	rm -f $(FLOW_DIR)/6_*.odb.nets $(FLOW_DIR)/6_*.odb.access $(FLOW_DIR)/6_*.odb.retry $(FLOW_DIR)/6_*_partial.odb*
	$(call ECO_MODES,5_route,5_route,6_1)
	$(call ECO_ROUTE,6_1_3_slow,6_1_round,0,6_1_4_route)
	$(call ECO_MODES,6_1_round,6_1_round,6_2)
	$(call ECO_ROUTE,6_2_3_slow,6_eco,4,6_2_4_route)

eco: $(FLOW_DIR)/6_eco.odb

# Trim of hold delay cells: each ECO session repairs hold in its own mode without seeing
# fast mode's setup, so delay cells on failing fast-mode setup paths are swapped for
# weaker ones while hold stays met at tt and ff (flow/eco_trim.tcl); shift and slow mode
# then repair hold, and the trimmed cells' nets are routed again, with up to four diode
# rounds (run r12_closure: one net on met4 was left over the ratio after two).
$(FLOW_DIR)/trim.hash: $(FLOW_DIR)/6_eco.odb $(ROUTE_INPUTS) flow/corner_modes.tcl flow/eco_trim.tcl flow/eco.tcl \
  flow/eco_route.tcl flow/fill.tcl flow/extract.tcl FORCE
	$(input_hash)

$(FLOW_DIR)/6_trim.odb: $(FLOW_DIR)/trim.hash
	rm -f $(FLOW_DIR)/6_3_*.odb.nets $(FLOW_DIR)/6_3_*.odb.access $(FLOW_DIR)/6_3_*.odb.retry $(FLOW_DIR)/6_trim_partial.odb*
	INPUT_DB=$(FLOW_DIR)/6_eco.odb OUTPUT_DB=$(FLOW_DIR)/6_3_1_trim.odb SPEF=$(FLOW_DIR)/6_eco \
	  $(ROUTE_OPENROAD) -log $(FLOW_DIR)/6_3_1_trim.log flow/eco_trim.tcl
	MODE=shift INPUT_DB=$(FLOW_DIR)/6_3_1_trim.odb OUTPUT_DB=$(FLOW_DIR)/6_3_2_shift.odb SPEF=$(FLOW_DIR)/6_eco \
	  $(ROUTE_OPENROAD) -log $(FLOW_DIR)/6_3_2_shift.log flow/eco.tcl
	MODE=slow INPUT_DB=$(FLOW_DIR)/6_3_2_shift.odb OUTPUT_DB=$(FLOW_DIR)/6_3_3_slow.odb SPEF=$(FLOW_DIR)/6_eco \
	  $(ROUTE_OPENROAD) -log $(FLOW_DIR)/6_3_3_slow.log flow/eco.tcl
	$(call ECO_ROUTE,6_3_3_slow,6_trim,4,6_3_4_route)

trim: $(FLOW_DIR)/6_trim.odb

# Setup sizing on the trimmed route: the trim stage sizes on the ECO's parasitics, and in
# run r13_release one endpoint ended 0.016 ns short at sign-off after its route. The same
# sizing runs again on the trimmed route's parasitics (flow/eco_size.tcl), and the
# resized cells' nets are routed again, with up to four diode rounds.
$(FLOW_DIR)/size.hash: $(FLOW_DIR)/6_trim.odb $(ROUTE_INPUTS) flow/corner_modes.tcl flow/eco_size.tcl flow/eco_route.tcl \
  flow/fill.tcl flow/extract.tcl FORCE
	$(input_hash)

$(FLOW_DIR)/6_size.odb: $(FLOW_DIR)/size.hash
	rm -f $(FLOW_DIR)/6_4_*.odb.nets $(FLOW_DIR)/6_4_*.odb.access $(FLOW_DIR)/6_4_*.odb.retry $(FLOW_DIR)/6_size_partial.odb*
	INPUT_DB=$(FLOW_DIR)/6_trim.odb OUTPUT_DB=$(FLOW_DIR)/6_4_1_size.odb SPEF=$(FLOW_DIR)/6_trim \
	  $(ROUTE_OPENROAD) -log $(FLOW_DIR)/6_4_1_size.log flow/eco_size.tcl
	$(call ECO_ROUTE,6_4_1_size,6_size,4,6_4_2_route)

size: $(FLOW_DIR)/6_size.odb

# Port timing ECO on the sized route: repeaters off output paths and the PHY clock trunks
# ended at the core clock mux (fast mode), and scan_ck delayed into the hb_ck tree (shift
# mode), each session with its own hold repair; slow mode then repairs hold, and the
# changed nets are routed again, with up to four diode rounds (flow/eco_ports.tcl).
$(FLOW_DIR)/ports.hash: $(FLOW_DIR)/6_size.odb $(ROUTE_INPUTS) flow/corner_modes.tcl flow/eco_ports.tcl flow/eco.tcl \
  flow/eco_route.tcl flow/fill.tcl flow/extract.tcl FORCE
	$(input_hash)

$(FLOW_DIR)/6_ports.odb: $(FLOW_DIR)/ports.hash
	rm -f $(FLOW_DIR)/6_5_*.odb.nets $(FLOW_DIR)/6_5_*.odb.access $(FLOW_DIR)/6_5_*.odb.retry $(FLOW_DIR)/6_ports_partial.odb*
	MODE=fast INPUT_DB=$(FLOW_DIR)/6_size.odb OUTPUT_DB=$(FLOW_DIR)/6_5_1_fast.odb SPEF=$(FLOW_DIR)/6_size \
	  $(ROUTE_OPENROAD) -log $(FLOW_DIR)/6_5_1_fast.log flow/eco_ports.tcl
	MODE=shift INPUT_DB=$(FLOW_DIR)/6_5_1_fast.odb OUTPUT_DB=$(FLOW_DIR)/6_5_2_shift.odb SPEF=$(FLOW_DIR)/6_size \
	  $(ROUTE_OPENROAD) -log $(FLOW_DIR)/6_5_2_shift.log flow/eco_ports.tcl
	MODE=slow INPUT_DB=$(FLOW_DIR)/6_5_2_shift.odb OUTPUT_DB=$(FLOW_DIR)/6_5_3_slow.odb SPEF=$(FLOW_DIR)/6_size \
	  $(ROUTE_OPENROAD) -log $(FLOW_DIR)/6_5_3_slow.log flow/eco.tcl
	$(call ECO_ROUTE,6_5_3_slow,6_ports,4,6_5_4_route)

ports: $(FLOW_DIR)/6_ports.odb

# GDS
# The technology file's LEF paths count from the DEF's folder, so the DEF is written
# beside it. A LEF that KLayout does not find leaves vias and cells empty, with warnings
# only, so any warning fails the rule.
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
GDS_LEFS := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
  $(foreach macro,$(SRAMS),$(KIT_COPY)/$(macro).lef)
GDS_CELLS := $(wildcard $(PLATFORM_DIR)/gds/*.gds) $(foreach macro,$(SRAMS),$(SRAM_VIEWS)/gds/$(macro).gds)

$(FLOW_DIR)/gds.hash: $(FLOW_DIR)/6_ports.odb $(GDS_LEFS) $(ROUTE_INPUTS) flow/corner_modes.tcl flow/final.tcl \
  flow/extract.tcl FORCE
	$(input_hash)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/gds.hash
	$(ROUTE_OPENROAD) -log $(FLOW_DIR)/5_3_final.log flow/final.tcl
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sky130hd.lyt \
	  --output $(FLOW_DIR)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(FLOW_DIR)
	klayout -zz -rd design_name=pollucite_hbb -rd in_def=$(FLOW_DIR)/final.def -rd in_files="$(GDS_CELLS)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$(FLOW_DIR)/final.gds -rd tech_file=$(FLOW_DIR)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_DIR)/final_gds.log 2>&1 || (tail -20 $(FLOW_DIR)/final_gds.log; exit 1)
	! grep -E "^Warning|ERROR" $(FLOW_DIR)/final_gds.log

gds: $(FLOW_DIR)/final.gds

# clock tree targets
# DB is the database after the tree, or the final one, and SPEF its extracted parasitics.
# Each mode runs in its own session at the slow corner.
CLOCK_TREE_DIR := $(BUILD)/clocktree
CLOCK_TREE_DB = $(if $(filter command line,$(origin DB)),$(DB),$(FLOW_DIR)/4_cts.odb)
CLOCK_TREE_OPENROAD := openroad -no_init -threads 1 -exit

clock-tree: scripts/clock_tree.tcl constraints/fast.sdc constraints/slow.sdc
	@mkdir -p $(CLOCK_TREE_DIR)
	@status=0; \
	for mode in fast slow; do \
	  log=$(CLOCK_TREE_DIR)/$$mode.log; \
	  CLOCK_TREE_DB=$(CLOCK_TREE_DB) CLOCK_TREE_MODE=$$mode CLOCK_TREE_SDC=constraints/$$mode.sdc \
	    CLOCK_TREE_SPEF=$(SPEF) $(CLOCK_TREE_OPENROAD) scripts/clock_tree.tcl > $$log 2>&1 || status=1; \
	  grep -E "^(clock-tree:|Error|\[ERROR)" $$log; \
	  grep -q "^clock-tree: PASS $$mode$$" $$log || status=1; \
	done; \
	exit $$status

# The case loads the prefetch branch with 2 pF, which must fail the core insertion target.
CLOCK_TREE_CASE := tests/cases/clock_tree_loaded_branch.sdc

clock-tree-case: scripts/clock_tree.tcl $(CLOCK_TREE_CASE)
	@mkdir -p $(CLOCK_TREE_DIR)
	@log=$(CLOCK_TREE_DIR)/case.log; \
	CLOCK_TREE_DB=$(CLOCK_TREE_DB) CLOCK_TREE_MODE=fast CLOCK_TREE_SDC=$(CLOCK_TREE_CASE) \
	  $(CLOCK_TREE_OPENROAD) scripts/clock_tree.tcl > $$log 2>&1; status=$$?; \
	grep -E "^(clock-tree:|Error|\[ERROR)" $$log; \
	test $$status -eq 1 && grep -q "^clock-tree: FAIL fast core insertion .* is over 3.5 ns" $$log

# full sign-off from a clean checkout
# The sign-off run, then the project's own checks on the final database, its netlist and
# its extracted parasitics. Every check runs, and the target fails if any of them fails.
FINAL_DB := $(FLOW_DIR)/final.odb
FINAL_SPEF := $(FLOW_DIR)/final_rcmax.spef
FINAL_SPEF_TYPICAL := $(FLOW_DIR)/final_rcnom.spef
FINAL_NETLIST := $(BUILD)/gatesim/build_flow_final/netlist.v

signoff: $(FLOW_DIR)/final.gds
	@status=0; \
	signoff run signoff/pollucite_hbb.toml --out $(BUILD)/signoff/full || status=1; \
	$(MAKE) clock-tree DB=$(FINAL_DB) SPEF=$(FINAL_SPEF) || status=1; \
	$(MAKE) idle-power DB=$(FINAL_DB) SPEF=$(FINAL_SPEF_TYPICAL) || status=1; \
	$(MAKE) mux-phase || status=1; \
	$(MAKE) mux-phase-gates DB=$(FINAL_DB) SPEF=$(FINAL_SPEF) SPEF_FAST=$(FLOW_DIR)/final_rcmin.spef || status=1; \
	$(MAKE) utilization DB=$(FINAL_DB) || status=1; \
	$(MAKE) scan-flush DB=$(FINAL_DB) || status=1; \
	$(MAKE) fourstate || status=1; \
	$(MAKE) $(FINAL_NETLIST) DB=$(FINAL_DB) && $(MAKE) fourstate NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) mux-gating DB=$(FINAL_DB) SPEF=$(FINAL_SPEF) || status=1; \
	$(MAKE) link-reset-order DB=$(FINAL_DB) SPEF=$(FINAL_SPEF) || status=1; \
	$(MAKE) views || status=1; \
	echo "signoff: own checks and sign-off run exit $$status"; \
	exit $$status
