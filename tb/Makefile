# Top-level testbench: make -C tb CASE=smoke SIM=verilator|icarus
ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD     ?= $(ROOT)/build/tb
SIM       ?= verilator
CASE      ?= smoke
CASES_DIR ?= $(ROOT)/tests/cases
TIMEOUT_US ?= 3000
PLUSARGS  ?=

PACKAGES := $(wildcard $(ROOT)/rtl/*_pkg.sv)
RTL      := $(PACKAGES) $(filter-out $(PACKAGES),$(wildcard $(ROOT)/rtl/*.sv))
TB       := $(ROOT)/tb/tb_pkg.sv $(wildcard $(ROOT)/tb/prims/*.v) $(wildcard $(ROOT)/tb/models/*.sv) \
            $(ROOT)/tb/tb_top.sv
SOURCES  := $(ROOT)/tb/tb_pkg.sv $(wildcard $(ROOT)/tb/prims/*.v) $(RTL) \
            $(wildcard $(ROOT)/tb/models/*.sv) $(ROOT)/tb/tb_top.sv

VERILATOR_BIN := $(BUILD)/verilator/sim
ICARUS_BIN    := $(BUILD)/icarus/sim.vvp
LOG           := $(BUILD)/logs/$(CASE).$(SIM).log

.PHONY: run build clean

run: build
	@mkdir -p $(BUILD)/logs
	$(ROOT)/tb/run_one.sh $(SIM) $(CASE) $(CASES_DIR) $(TIMEOUT_US) $(LOG) $(PLUSARGS)

ifeq ($(SIM),verilator)
build: $(VERILATOR_BIN)
else ifeq ($(SIM),icarus)
build: $(ICARUS_BIN)
else
build:
	@echo "SIM must be verilator or icarus" >&2; exit 1
endif

# RTL lint is a separate step, so only errors stop the testbench build, and
# an unconnected port, which Verilator would quietly tie to zero.
$(VERILATOR_BIN): $(SOURCES)
	@mkdir -p $(BUILD)/verilator
	verilator --binary --timing -j 2 --timescale 1ps/1ps --top-module tb_top \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-INITIALDLY \
	  -Wwarn-PINMISSING -Werror-PINMISSING \
	  -Mdir $(BUILD)/verilator -o sim $(SOURCES) > $(BUILD)/verilator/build.log 2>&1 \
	  || { tail -40 $(BUILD)/verilator/build.log; exit 1; }

$(ICARUS_BIN): $(SOURCES)
	@mkdir -p $(BUILD)/icarus
	iverilog -g2012 -s tb_top -o $@ $(SOURCES) > $(BUILD)/icarus/build.log 2>&1 \
	  || { tail -40 $(BUILD)/icarus/build.log; exit 1; }

clean:
	rm -rf $(BUILD)/verilator $(BUILD)/icarus $(BUILD)/logs

# Directed checks of the SDRAM device model in both simulators. The broken
# sequences print errors on purpose; only the closing line decides.
.PHONY: model-checks
model-checks:
	@mkdir -p $(BUILD)/model_checks
	verilator --binary --timing --timescale 1ps/1ps --top-module sdram_device_check -Wno-fatal -Wno-lint -Wno-style \
	  -Mdir $(BUILD)/model_checks/verilator -o sim $(ROOT)/tb/tb_pkg.sv $(ROOT)/tb/models/sdram_device.sv \
	  $(ROOT)/tb/model_checks/sdram_device_check.sv > $(BUILD)/model_checks/verilator_build.log 2>&1
	$(BUILD)/model_checks/verilator/sim +verilator+error+limit+1000000 > $(BUILD)/model_checks/verilator.log 2>&1
	grep -q "^SDRAM CHECKS PASS$$" $(BUILD)/model_checks/verilator.log
	iverilog -g2012 -s sdram_device_check -o $(BUILD)/model_checks/sim.vvp $(ROOT)/tb/tb_pkg.sv \
	  $(ROOT)/tb/models/sdram_device.sv $(ROOT)/tb/model_checks/sdram_device_check.sv
	vvp -n $(BUILD)/model_checks/sim.vvp > $(BUILD)/model_checks/icarus.log 2>&1
	grep -q "^SDRAM CHECKS PASS$$" $(BUILD)/model_checks/icarus.log
	@echo "model checks passed in Verilator and Icarus"
