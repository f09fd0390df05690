# NCP decoder unit testbench

# ROOT or RTL can point at the RTL of another checkout. The testbench, the
# model and the cell models always come from this one.
HERE     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CHECKOUT := $(abspath $(HERE)/../../..)
ROOT     := $(CHECKOUT)
RTL      := $(ROOT)/rtl
BUILD    := $(CHECKOUT)/build/ncp
CASES    := b8_noise b8_late b8_slow b2_mixed b5_flip b8_short b1 b0 b9 b8_low b8_low_noise b8_levels \
            b8_step b4_step b8_worst b3_worst b8_marks b5_marks
SEED     := 1

SOURCES := $(RTL)/ncp_decoder.sv $(RTL)/ncp_buffer.sv $(RTL)/ncp_column.sv $(RTL)/ncp_check.sv \
           $(RTL)/ncp_result.sv $(RTL)/clock_gate.sv $(CHECKOUT)/sim/kit_cells.sv $(HERE)/tb_ncp_decoder.sv
MODEL   := $(CHECKOUT)/model/ncp.py $(CHECKOUT)/model/pilot.py $(CHECKOUT)/model/common.py

.PHONY: run bad clean

run: $(BUILD)/obj/Vtb_ncp_decoder $(CASES:%=$(BUILD)/case_%.txt)
	@set -e; for case in $(CASES); do \
	  echo "case $$case"; \
	  $(BUILD)/obj/Vtb_ncp_decoder +case=$(BUILD)/case_$$case.txt | tee $(BUILD)/run_$$case.log; \
	  grep -q "^PASS" $(BUILD)/run_$$case.log; \
	done

# The testbench must reject a case whose expected results carry one wrong bit
bad: $(BUILD)/obj/Vtb_ncp_decoder
	mkdir -p $(BUILD)
	python3 $(HERE)/gen_cases.py --case b8_noise --seed $(SEED) --corrupt --out $(BUILD)/bad_b8_noise.txt
	$(BUILD)/obj/Vtb_ncp_decoder +case=$(BUILD)/bad_b8_noise.txt | tee $(BUILD)/run_bad.log
	grep -q "^FAIL" $(BUILD)/run_bad.log

$(BUILD)/case_%.txt: $(HERE)/gen_cases.py $(MODEL) $(BUILD)/slow_noise.txt
	python3 $(HERE)/gen_cases.py --case $* --seed $(SEED) --noise $(BUILD)/slow_noise.txt --out $@

$(BUILD)/slow_noise.txt: $(HERE)/gen_cases.py $(MODEL)
	mkdir -p $(BUILD)
	python3 $(HERE)/gen_cases.py --write-noise --out $@

$(BUILD)/obj/Vtb_ncp_decoder: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j 2 -Wall -Wno-fatal -Wno-DECLFILENAME --top-module tb_ncp_decoder \
	  -Mdir $(BUILD)/obj $(SOURCES) > $(BUILD)/verilator.log 2>&1 || (tail -40 $(BUILD)/verilator.log; exit 1)

clean:
	rm -rf $(BUILD)/obj $(BUILD)/case_*.txt $(BUILD)/slow_noise.txt $(BUILD)/bad_*.txt $(BUILD)/run_*.log
