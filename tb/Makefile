# Top-level testbench: make -C tb CASE=smoke SIM=verilator|icarus
ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD     ?= $(ROOT)/build/tb
SIM       ?= verilator
CASE      ?= smoke
CASES_DIR ?= $(ROOT)/tests/cases
TIMEOUT_US ?= 3000
PLUSARGS  ?=

COVERAGE  ?= 0
NETLIST   ?=

PACKAGES := $(wildcard $(ROOT)/rtl/*_pkg.sv)
RTL      := $(PACKAGES) $(filter-out $(PACKAGES),$(wildcard $(ROOT)/rtl/*.sv))
PRIMS    := $(wildcard $(ROOT)/tb/prims/*.v)
TB       := $(ROOT)/tb/tb_pkg.sv $(PRIMS) $(wildcard $(ROOT)/tb/models/*.sv) \
            $(ROOT)/tb/tb_top.sv

# A gate-level build swaps the RTL for a synthesized netlist and the cell
# models of yosys, minus the cells that tb/prims already models.
ifneq ($(NETLIST),)
YOSYS_SHARE := $(shell yosys-config --datdir)
CELLS       := $(BUILD)/cells/ecp5_cells.v
GATES       := $(BUILD)/cells/netlist.v
PROBE       := $(BUILD)/cells/dq_probe.sv
DESIGN      := $(CELLS) $(GATES) $(PROBE) $(ROOT)/tb/gate/dq_pad_monitor.sv
else
DESIGN      := $(RTL)
endif

SOURCES  := $(ROOT)/tb/tb_pkg.sv $(PRIMS) $(DESIGN) \
            $(wildcard $(ROOT)/tb/models/*.sv) $(ROOT)/tb/tb_top.sv

# TRACE=1 binds the batch trace into tb_top and builds it in BUILD/trace,
# so a normal run never picks up the traced simulator.
TRACE ?= 0
ifeq ($(TRACE),1)
ifneq ($(NETLIST),)
$(error TRACE=1 needs the RTL because the netlist has none of the traced names)
endif
override BUILD := $(BUILD)/trace
SOURCES += $(ROOT)/tb/trace/batch_trace.sv
endif

# The testbench watches the reduction array's ports. A design with
# rd_urgent takes references without a ready and gets the urgent checks.
ifneq ($(shell grep -l rd_urgent $(ROOT)/rtl/fulton_emb_top.sv),)
DESIGN_DEFINES := -DREADOUT_URGENT
endif

VERILATOR_FLAGS := -Wwarn-PINMISSING -Werror-PINMISSING $(DESIGN_DEFINES)
ifneq ($(NETLIST),)
# yosys leaves the unused pins of a cell open, so only the RTL build checks them
VERILATOR_FLAGS := -Wno-PINMISSING -DGATE_LEVEL -MAKEFLAGS OPT_FAST=-O0
endif
# Toggle points judge the lines that have no line point. The width limit
# must hold the widest signal such a line drives (rd_sum, 2304 bits).
ifeq ($(COVERAGE),1)
COVERAGE_CONFIG := $(ROOT)/tb/coverage.vlt
VERILATOR_FLAGS += --coverage-line --coverage-toggle --coverage-max-width 4096 $(COVERAGE_CONFIG)
endif

VERILATOR_BIN := $(BUILD)/verilator/sim
ICARUS_BIN    := $(BUILD)/icarus/sim.vvp
LOG           := $(BUILD)/logs/$(CASE).$(SIM).log

.PHONY: run build clean

run: build
	@mkdir -p $(BUILD)/logs
	BUILD=$(BUILD) $(ROOT)/tb/run_one.sh $(SIM) $(CASE) $(CASES_DIR) $(TIMEOUT_US) $(LOG) $(PLUSARGS)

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
$(VERILATOR_BIN): $(SOURCES) $(COVERAGE_CONFIG)
	@mkdir -p $(BUILD)/verilator
	verilator --binary --timing -j 2 --timescale 1ps/1ps --top-module tb_top \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-INITIALDLY \
	  $(VERILATOR_FLAGS) \
	  -Mdir $(BUILD)/verilator -o sim $(SOURCES) > $(BUILD)/verilator/build.log 2>&1 \
	  || { tail -40 $(BUILD)/verilator/build.log; exit 1; }

$(ICARUS_BIN): $(SOURCES)
	@mkdir -p $(BUILD)/icarus
	iverilog -g2012 $(DESIGN_DEFINES) -s tb_top -o $@ $(SOURCES) > $(BUILD)/icarus/build.log 2>&1 \
	  || { tail -40 $(BUILD)/icarus/build.log; exit 1; }

ifneq ($(NETLIST),)
# The cell models are inlined so that the modules tb/prims defines can be
# dropped, along with any attribute line just above them. cells_sim.v pulls
# in cells_ff.vh and cells_io.vh twice, so only the first copy of a module is
# kept. simcells.v gives the $_TBUF_ that write_verilog leaves as an instance.
$(CELLS): $(PRIMS)
	@mkdir -p $(dir $@)
	verilator -E -P -I$(YOSYS_SHARE)/ecp5 $(YOSYS_SHARE)/ecp5/cells_sim.v \
	  | awk -v skip="$(basename $(notdir $(PRIMS)))" ' \
	      BEGIN { count = split(skip, names, " "); for (i = 1; i <= count; i++) drop[names[i]] = 1 } \
	      /^[ \t]*\(\*.*\*\)[ \t]*$$/ { held = held $$0 "\n"; next } \
	      /^[ \t]*module[ \t]/ { name = $$2; sub(/[(#;].*/, "", name); dropping = (name in drop) || (name in seen); seen[name] = 1 } \
	      !dropping { printf "%s%s\n", held, $$0 } \
	      { held = "" } \
	      /endmodule/ { dropping = 0 }' > $@.tmp
	verilator -E -P $(YOSYS_SHARE)/simcells.v >> $@.tmp
	mv $@.tmp $@

# Inferred block RAMs carry a routing mux setting per pin, which the DP16KD
# model does not take. Only the settings that pass the pin straight through
# are removed, so an inverted pin still stops the build.
$(GATES): $(abspath $(NETLIST))
	@mkdir -p $(dir $@)
	awk '/^  [^ ]+ #\($$/ { cell = $$1 } \
	     /^  \) / { cell = "" } \
	     cell == "DP16KD" && /^    \.[A-Z0-9]+MUX\("[A-Z0-9]+"\),$$/ { \
	       pin = $$0; sub(/^ *\./, "", pin); sub(/MUX.*/, "", pin); \
	       value = $$0; sub(/^[^"]*"/, "", value); sub(/".*/, "", value); \
	       if (pin == value) next } \
	     { print }' $< > $@.tmp
	mv $@.tmp $@

$(PROBE): $(GATES) $(ROOT)/tb/gate/dq_probe.py
	python3 $(ROOT)/tb/gate/dq_probe.py $< $@
endif

clean:
	rm -rf $(BUILD)/verilator $(BUILD)/icarus $(BUILD)/logs $(BUILD)/cells $(BUILD)/trace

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

# batch period study
PERIOD_CASES := batch160 batch192 batch208
.PHONY: batch-period
batch-period:
	cd $(ROOT) && python3 -m model.gen_cases --full --out $(BUILD)/period_cases $(PERIOD_CASES)
	BUILD=$(BUILD) python3 $(ROOT)/tb/run_cases.py --trace --jobs 3 --cases-dir $(BUILD)/period_cases \
	  --timeout-us 20000 --wall-timeout 7200 --plusarg +sdram_trace \
	  --known $(ROOT)/tests/known_failures_full.txt $(PERIOD_CASES)
	python3 $(ROOT)/flow/batch_period.py $(PERIOD_CASES:%=$(BUILD)/trace/logs/%.verilator.log)
