# Pollucite-HBB synthesis in OpenROAD-flow-scripts (sky130hd)

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
KIT_COPY := $(PROJECT_ROOT)/build/flow/kit
SRAM_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SC_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export DESIGN_NAME = pollucite_hbb
export PLATFORM = sky130hd

# sources
export VERILOG_FILES ?= $(foreach file,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/design.json"))["files"]))'),$(PROJECT_ROOT)/$(file))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/fast.sdc

# SRAM views
# The LEFs gain antenna gate areas and the Liberty loses the 0.04 ns pin slew limit,
# in run-time copies that flow/flow.mk makes under build/.
SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
export ADDITIONAL_LEFS = $(foreach macro,$(SRAMS),$(KIT_COPY)/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAMS),$(KIT_COPY)/$(macro)_TT_1p8V_25C.lib)
export ADDITIONAL_GDS = $(foreach macro,$(SRAMS),$(SRAM_VIEWS)/gds/$(macro).gds)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SC_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(SC_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# synthesis
# The area script maps for delay in ABC's last pass, and without the coarse ABC pass and
# the full-adder map the carry chains come out as parallel prefix logic, not ripple chains.
export ABC_AREA = 1
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 0

# ABC times the typical library, which is about 1.9 times faster than the slow corner,
# so the 10 ns hb_ck period becomes about 5 ns here.
export ABC_CLOCK_PERIOD_IN_PS = 5000
