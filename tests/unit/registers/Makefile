# Register port, register bank and profile arbiter unit testbench

ROOT   := $(abspath ../../..)
BUILD  := $(ROOT)/build/regs
PHASES := 1370 250 3100
SEED   := 1

SOURCES := $(ROOT)/rtl/cfg_bridge.sv $(ROOT)/rtl/reg_bank.sv $(ROOT)/rtl/prof_arbiter.sv \
           $(ROOT)/rtl/clock_gate.sv $(ROOT)/rtl/sync_2ff.sv $(ROOT)/rtl/reset_sync.sv \
           $(ROOT)/rtl/sram_256x256.sv $(ROOT)/sim/kit_cells.sv \
           est_table_stub.sv

DEMAPPER := $(ROOT)/rtl/demapper.sv $(ROOT)/rtl/demap_split.sv $(ROOT)/rtl/demap_lookup.sv \
            $(ROOT)/rtl/demap_llr.sv $(ROOT)/rtl/llr_skid.sv

.PHONY: run clean

run: $(BUILD)/obj/Vtb_registers $(BUILD)/commit/Vtb_profile_commit $(BUILD)/cases.txt
	@set -e; for phase in $(PHASES); do \
	  $(BUILD)/obj/Vtb_registers +phase=$$phase +cases=$(BUILD)/cases.txt | tee $(BUILD)/run_$$phase.log; \
	  grep -q "^PASS" $(BUILD)/run_$$phase.log; \
	done
	@# cfg_clk at 100 MHz, where the bank outlasts the bridge's view of a core reset
	@$(BUILD)/obj/Vtb_registers +phase=1370 +cfg_half=5000 +cases=$(BUILD)/cases.txt | tee $(BUILD)/run_slow.log
	@grep -q "^PASS" $(BUILD)/run_slow.log
	@# profile commits against cells waiting in a real demapper
	@$(BUILD)/commit/Vtb_profile_commit | tee $(BUILD)/run_commit.log
	@grep -q "^PASS" $(BUILD)/run_commit.log

$(BUILD)/cases.txt: gen_cases.py $(ROOT)/model/registers.py
	mkdir -p $(BUILD)
	python3 gen_cases.py --seed $(SEED) --out $@

$(BUILD)/obj/Vtb_registers: $(SOURCES) tb_registers.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-DECLFILENAME --top-module tb_registers \
	  -Mdir $(BUILD)/obj $(SOURCES) tb_registers.sv > $(BUILD)/verilator.log 2>&1 || (tail -40 $(BUILD)/verilator.log; exit 1)

$(BUILD)/commit/Vtb_profile_commit: $(SOURCES) $(DEMAPPER) tb_profile_commit.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-DECLFILENAME --top-module tb_profile_commit \
	  -Mdir $(BUILD)/commit $(SOURCES) $(DEMAPPER) tb_profile_commit.sv > $(BUILD)/verilator_commit.log 2>&1 \
	  || (tail -40 $(BUILD)/verilator_commit.log; exit 1)

clean:
	rm -rf $(BUILD)/obj $(BUILD)/commit $(BUILD)/cases.txt $(BUILD)/run_*.log
