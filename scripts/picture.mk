# layout picture of a database: make picture DB=build/flow/3_2_detail.odb PNG=runs/NAME/layout.png

PICTURE_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  $(BUILD)/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(BUILD)/flow/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef

.PHONY: picture
picture:
	@test -f "$(DB)" || (echo "picture: no database DB=$(DB)"; exit 1)
	@mkdir -p $(BUILD)/picture $(dir $(PNG))
	FLOW_DIR=$(BUILD)/flow PICTURE_DB=$(DB) PICTURE_DEF=$(BUILD)/picture/layout.def \
	  openroad -no_init -threads 4 -exit scripts/write_def.tcl > $(BUILD)/picture/def.log 2>&1
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(BUILD)/picture/layout.def \
	  -rd png_file=$(abspath $(PNG)) -rd lefs="$(PICTURE_LEFS)"
	rm -f $(abspath $(PNG)).gds
	@test -s $(PNG)

# routed picture from the GDS: make gds-picture GDS=build/flow/final.gds PNG=runs/NAME.png
.PHONY: gds-picture
gds-picture:
	@test -f "$(GDS)" || (echo "gds-picture: no GDS=$(GDS)"; exit 1)
	@mkdir -p $(dir $(PNG))
	klayout -zz -r scripts/gds_picture.py -rd gds_file=$(GDS) -rd png_file=$(abspath $(PNG))
	@test -s $(PNG)

# heat maps: make density-map DB=build/flow/3_5_place_dp.odb PNG=runs/NAME_density.png
# make congestion-map GUIDE=build/flow/5_0_grt.guide DB=build/flow/5_0_grt.odb PNG=runs/NAME_congestion.png
MAP_DIR ?= $(BUILD)/maps
MAP_OPENROAD := openroad -no_init -threads 1 -exit
MAP_PYTHON := $(or $(PYTHON_EXE),python3)
ADJUST ?= met1 0.45 met2 0.35 met3 0.15 met4 0.15

.PHONY: density-map congestion-map congestion-map-case

density-map: scripts/density_map.tcl scripts/heat_picture.py
	@test -s "$(DB)" || (echo "density-map: FAIL no database DB=$(DB)"; exit 1)
	@test -n "$(PNG)" || (echo "density-map: FAIL no PNG file named"; exit 1)
	@mkdir -p $(MAP_DIR) $(dir $(PNG))
	@MAP_DB=$(DB) MAP_GRID=$(MAP_DIR)/density.txt $(MAP_OPENROAD) scripts/density_map.tcl \
	  > $(MAP_DIR)/density.log 2>&1; status=$$?; \
	grep -E "^(density-map:|Error|\[ERROR)" $(MAP_DIR)/density.log; \
	test $$status -eq 0 && grep -q "^density-map: grid written" $(MAP_DIR)/density.log
	@$(MAP_PYTHON) scripts/heat_picture.py density $(MAP_DIR)/density.txt $(PNG)
	@test -s $(PNG)

# The outline and gcell grid come from the database, through the density script.
congestion-map: scripts/density_map.tcl scripts/congestion_map.py scripts/heat_picture.py
	@test -s "$(GUIDE)" || (echo "congestion-map: FAIL no guide or an empty guide GUIDE=$(GUIDE)"; exit 1)
	@test -s "$(DB)" || (echo "congestion-map: FAIL no database DB=$(DB)"; exit 1)
	@test -n "$(PNG)" || (echo "congestion-map: FAIL no PNG file named"; exit 1)
	@mkdir -p $(MAP_DIR) $(dir $(PNG))
	@MAP_DB=$(DB) MAP_GRID=$(MAP_DIR)/layout.txt $(MAP_OPENROAD) scripts/density_map.tcl \
	  > $(MAP_DIR)/layout.log 2>&1; status=$$?; \
	grep -E "^(density-map: FAIL|Error|\[ERROR)" $(MAP_DIR)/layout.log; \
	test $$status -eq 0 && grep -q "^density-map: grid written" $(MAP_DIR)/layout.log
	@$(MAP_PYTHON) scripts/congestion_map.py $(GUIDE) $(MAP_DIR)/layout.txt $(MAP_DIR)/congestion.txt \
	  --adjust "$(ADJUST)"
	@$(MAP_PYTHON) scripts/heat_picture.py congestion $(MAP_DIR)/congestion.txt $(PNG)
	@test -s $(PNG)

# The case guide has rectangles on li1 and met5 only, which must fail.
congestion-map-case: scripts/congestion_map.py tests/cases/congestion_guide_no_signal_layer.guide
	@mkdir -p $(MAP_DIR)
	@$(MAKE) --no-print-directory congestion-map GUIDE=tests/cases/congestion_guide_no_signal_layer.guide \
	  PNG=$(MAP_DIR)/case.png > $(MAP_DIR)/case.log 2>&1; status=$$?; \
	grep "^congestion-map:" $(MAP_DIR)/case.log; \
	test $$status -ne 0 && grep -q "^congestion-map: FAIL no rectangle on met1 to met4" $(MAP_DIR)/case.log

# core clock tree: make clock-picture DB=build/flow/final.odb PNG=runs/NAME_clock.png
CLOCK_PICTURE_DIR ?= $(BUILD)/clock_picture
CLOCK_ROOT ?= u_clocks.u_core_mux.u_nand_out.u_nand/Y
CLOCK_PORTS ?= dfi_fast dfi_slow

.PHONY: clock-picture

clock-picture: scripts/clock_picture.tcl scripts/clock_picture.py scripts/heat_picture.py
	@test -s "$(DB)" || (echo "clock-picture: FAIL no database DB=$(DB)"; exit 1)
	@test -n "$(PNG)" || (echo "clock-picture: FAIL no PNG file named"; exit 1)
	@mkdir -p $(CLOCK_PICTURE_DIR) $(dir $(PNG))
	@rm -f $(PNG) 2> /dev/null || true
	@CLOCK_PICTURE_DB=$(DB) CLOCK_PICTURE_ROOT=$(CLOCK_ROOT) CLOCK_PICTURE_PORTS="$(CLOCK_PORTS)" \
	  CLOCK_PICTURE_GEOMETRY=$(CLOCK_PICTURE_DIR)/geometry.txt $(MAP_OPENROAD) scripts/clock_picture.tcl \
	  > $(CLOCK_PICTURE_DIR)/geometry.log 2>&1; status=$$?; \
	grep -E "^(clock-picture:|Error|\[ERROR)" $(CLOCK_PICTURE_DIR)/geometry.log; \
	test $$status -eq 0 && grep -q "^clock-picture: geometry written" $(CLOCK_PICTURE_DIR)/geometry.log \
	  || (echo "clock-picture: FAIL geometry not written, see $(CLOCK_PICTURE_DIR)/geometry.log"; exit 1)
	@$(MAP_PYTHON) scripts/clock_picture.py $(CLOCK_PICTURE_DIR)/geometry.txt $(PNG)
	@test -f $(PNG) && test -s $(PNG) || (echo "clock-picture: FAIL $(PNG) not written"; exit 1)
