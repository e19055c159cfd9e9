# Mean divider planted faults: make -C tb/unit/mean_divider faults [BUILD=...]
ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD ?= $(ROOT)/build
OUT   := $(if $(filter /%,$(BUILD)),$(BUILD),$(ROOT)/$(BUILD))/unit

.PHONY: faults

faults:
	python3 $(ROOT)/tb/unit/mean_divider/faults.py --work $(OUT)/mean_divider_faults
