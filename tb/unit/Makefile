# Unit testbenches: make -C tb/unit all [SIM=verilator|icarus] [-j4]
ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD ?= $(ROOT)/build
SIM   ?= verilator
HERE  := $(ROOT)/tb/unit

# a relative BUILD, as the top-level Makefile passes it, is taken from the root
OUT := $(if $(filter /%,$(BUILD)),$(BUILD),$(ROOT)/$(BUILD))/unit

UNITS := $(sort $(patsubst $(HERE)/%/,%,$(dir $(wildcard $(HERE)/*/tb.sv $(HERE)/*/files.f))))
UNITS := $(filter-out common,$(UNITS))

.PHONY: all list clean $(UNITS)

all: $(UNITS)
	@$(HERE)/common/summary.sh $(OUT) $(UNITS)

# One rule per unit. A unit that fails still lets the others run, and the
# summary decides the exit status from the result files.
$(UNITS):
	@$(HERE)/common/run_unit.sh $(SIM) $@ $(ROOT) $(OUT)/$@ || true

list:
	@echo $(UNITS)

clean:
	rm -rf $(addprefix $(OUT)/,$(UNITS))
