# Unit tests of the top level
#
# PART_SRC selects the partition sources. The default is the repository's own
# rtl/part, and any other partition with the ports of ulc_part can be given.

REPO      ?= $(abspath ../../..)
BUILD     ?= $(REPO)/build/unit-top
PART_SRC  ?= $(sort $(wildcard $(REPO)/rtl/part/*.sv))
JOBS      ?= 2
VERILATOR ?= verilator
PYTHON    ?= python3

COMMON_SRC := $(REPO)/rtl/common/ulc_pkg.sv \
              $(REPO)/rtl/common/ulc_clock_gate.sv \
              $(REPO)/rtl/common/ulc_sync.sv \
              $(REPO)/rtl/common/ulc_reset_sync.sv \
              $(REPO)/rtl/common/ulc_sram_256x128.sv
MODEL_SRC  := $(REPO)/tb/models/ICGx2_ASAP7_75t_L.sv \
              $(REPO)/tb/models/fakeram_256x128.sv
TOP_SRC    := $(sort $(wildcard $(REPO)/rtl/top/*.sv))
BFP_SRC    := $(REPO)/rtl/common/ulc_clock_gate.sv \
              $(REPO)/tb/models/ICGx2_ASAP7_75t_L.sv \
              $(REPO)/rtl/top/ulc_combine.sv \
              $(REPO)/rtl/top/ulc_bfp.sv

# Start every register at a random value, so that a missing reset shows
SIM_FLAGS  := --binary --timing --timescale 1ps/1ps -j $(JOBS) --threads 1 -Wno-fatal \
              --x-assign unique --x-initial unique
SEED      ?= 1
SIM_ARGS   := +verilator+rand+reset+2 +verilator+seed+$(SEED)

.PHONY: all lint bfp decoder resets latency

all: lint bfp decoder resets latency

# Lint the top level with the partition as given. Unused package constants
# are waived, because the package is shared with the partition.
lint:
	$(VERILATOR) --lint-only -Wall -Wno-UNUSEDPARAM --top-module utila_ulc \
	  $(COMMON_SRC) $(MODEL_SRC) $(PART_SRC) $(TOP_SRC)

# Compressor against the golden records
$(BUILD)/bfp/Vtb_ulc_bfp: $(BFP_SRC) tb_ulc_bfp.sv
	mkdir -p $(BUILD)/bfp
	$(VERILATOR) $(SIM_FLAGS) --top-module tb_ulc_bfp -Mdir $(BUILD)/bfp $(BFP_SRC) tb_ulc_bfp.sv

bfp: $(BUILD)/bfp/Vtb_ulc_bfp
	$(PYTHON) bfp_golden.py $(BUILD)/bfp
	$(BUILD)/bfp/Vtb_ulc_bfp $(SIM_ARGS) +data=$(BUILD)/bfp | tee $(BUILD)/bfp/run.log
	grep -q '^PASS' $(BUILD)/bfp/run.log

# Fronthaul path, resets and latency of the whole top level
$(BUILD)/top/Vtb_utila_ulc: $(COMMON_SRC) $(MODEL_SRC) $(PART_SRC) $(TOP_SRC) tb_utila_ulc.sv
	mkdir -p $(BUILD)/top
	$(VERILATOR) $(SIM_FLAGS) --top-module tb_utila_ulc -Mdir $(BUILD)/top \
	  $(COMMON_SRC) $(MODEL_SRC) $(PART_SRC) $(TOP_SRC) tb_utila_ulc.sv

decoder resets latency: $(BUILD)/top/Vtb_utila_ulc
	$(BUILD)/top/Vtb_utila_ulc $(SIM_ARGS) +test=$@ | tee $(BUILD)/top/$@.log
	grep -q '^PASS' $(BUILD)/top/$@.log
