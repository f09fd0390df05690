# Own checks beside the sign-off command

.PHONY: fourstate units check-cells scan check-port-skew scan-final

fourstate:
	tests/fourstate/run.sh

units:
	$(PYTHON) tests/unit/pilot_equalizer/run.py
	tests/unit/estimator/run.sh
	tests/unit/deinterleaver_demapper/run.sh
	$(MAKE) -C tests/unit/ncp run
	$(MAKE) -C tests/unit/registers run

check-cells: $(FLOW_DIR)/$(CHECK_STAGE).odb
	$(OPENROAD_PY) scripts/check_cells.py $(FLOW_DIR)/$(CHECK_STAGE).odb

scan: $(FLOW_DIR)/4_place.odb
	tests/scan/run.sh

# Port registers against the mean clock arrival, on the routed database
# (its SPEF from flow/extract.tcl), one corner a session
$(FLOW_DIR)/8_final.spef: $(FLOW_DIR)/8_final.odb flow/extract.tcl
	EXTRACT_STAGE=8_final $(OPENROAD_TCL) -log $(FLOW_DIR)/logs/8_final_extract.log flow/extract.tcl
	@test -s $@

check-port-skew: $(FLOW_DIR)/8_final.odb $(FLOW_DIR)/8_final.spef
	CHECK_DB=$(FLOW_DIR)/8_final.odb CHECK_SPEF=$(FLOW_DIR)/8_final.spef CHECK_CORNER=slow \
	  $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) -exit scripts/check_port_skew.tcl
	CHECK_DB=$(FLOW_DIR)/8_final.odb CHECK_SPEF=$(FLOW_DIR)/8_final.spef CHECK_CORNER=fast \
	  $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) -exit scripts/check_port_skew.tcl

# The chains as the tree stage reordered them
scan-final: $(FLOW_DIR)/8_final.odb
	tests/scan/run.sh --database $(FLOW_DIR)/8_final.odb --report $(FLOW_DIR)/reports/5_cts_scan_chains.txt
