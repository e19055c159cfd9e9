# Planted faults of the update pool: make -C tb/unit/update_pool faults [BUILD=...] [SIM=...] [JOBS=...]
ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD ?= $(ROOT)/build
SIM   ?= verilator
JOBS  ?= 4
OUT   := $(if $(filter /%,$(BUILD)),$(BUILD),$(ROOT)/$(BUILD))/unit/update_pool_faults

.PHONY: faults

faults:
	python3 $(ROOT)/tb/unit/update_pool/faults.py --work $(OUT) --sim $(SIM) --jobs $(JOBS)
