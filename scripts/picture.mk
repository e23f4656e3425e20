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
