# Pollucite-HBB build
# Each area keeps its rules in its own fragment.

SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := $(ROOT)/build

.PHONY: all
all: place

-include flow/flow.mk
-include flow/route.mk
-include tb/tb.mk
-include model/model.mk
-include scripts/scripts.mk
