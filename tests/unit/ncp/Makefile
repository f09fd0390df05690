# NCP decoder unit testbench

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/ncp
CASES := b8_noise b8_late b8_slow b2_mixed b5_flip b8_short b1 b0 b9 b8_low b8_low_noise b8_levels
SEED  := 1

SOURCES := $(ROOT)/rtl/ncp_decoder.sv $(ROOT)/rtl/ncp_buffer.sv $(ROOT)/rtl/ncp_column.sv \
           $(ROOT)/rtl/ncp_check.sv $(ROOT)/rtl/ncp_result.sv $(ROOT)/rtl/clock_gate.sv \
           $(ROOT)/sim/kit_cells.sv tb_ncp_decoder.sv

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
	python3 gen_cases.py --case b8_noise --seed $(SEED) --corrupt --out $(BUILD)/bad_b8_noise.txt
	$(BUILD)/obj/Vtb_ncp_decoder +case=$(BUILD)/bad_b8_noise.txt | tee $(BUILD)/run_bad.log
	grep -q "^FAIL" $(BUILD)/run_bad.log

$(BUILD)/case_%.txt: gen_cases.py $(ROOT)/model/ncp.py
	mkdir -p $(BUILD)
	python3 gen_cases.py --case $* --seed $(SEED) --out $@

$(BUILD)/obj/Vtb_ncp_decoder: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j 2 -Wall -Wno-fatal -Wno-DECLFILENAME --top-module tb_ncp_decoder \
	  -Mdir $(BUILD)/obj $(SOURCES) > $(BUILD)/verilator.log 2>&1 || (tail -40 $(BUILD)/verilator.log; exit 1)

clean:
	rm -rf $(BUILD)/obj $(BUILD)/case_*.txt $(BUILD)/bad_*.txt $(BUILD)/run_*.log
