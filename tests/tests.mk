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

# Hand-off views against the routed database, the kit and flat timing
# (flow/views.tcl); the checks' own files go to VIEW_CHECKS_DIR.
VIEW_CHECKS_DIR ?= $(VIEWS_DIR)/checks

.PHONY: check-views check-views-lef check-views-liberty check-views-netlist check-views-timing check-views-selftest

check-views: views
	$(MAKE) check-views-lef check-views-liberty check-views-netlist check-views-timing

check-views-lef: $(VIEWS_DIR)/demod_slice.lef $(VIEWS_DIR)/demod_slice.v $(FLOW_DIR)/8_final.def
	$(PYTHON) scripts/check_views_lef.py $^

check-views-liberty: $(VIEWS_DIR)/demod_slice_slow.lib $(VIEWS_DIR)/demod_slice_fast.lib $(VIEWS_DIR)/demod_slice.v $(VIEWS_DIR)/demod_slice_func.sdc
	$(PYTHON) scripts/check_views_liberty.py $(VIEWS_DIR)/demod_slice_slow.lib slow $(VIEWS_DIR) $(VIEW_CHECKS_DIR)
	$(PYTHON) scripts/check_views_liberty.py $(VIEWS_DIR)/demod_slice_fast.lib fast $(VIEWS_DIR) $(VIEW_CHECKS_DIR)

check-views-netlist: $(VIEWS_DIR)/demod_slice.v $(VIEWS_DIR)/demod_slice_func.sdc $(VIEWS_DIR)/demod_slice_shift.sdc $(FLOW_DIR)/1_synth.sync
	$(PYTHON) scripts/check_views_netlist.py $(VIEWS_DIR) $(FLOW_DIR)/1_synth.sync $(VIEW_CHECKS_DIR)

# One corner a session for each side; the table per corner is in the output.
check-views-timing: $(VIEWS_DIR)/demod_slice_slow.lib $(VIEWS_DIR)/demod_slice_fast.lib $(VIEWS_DIR)/demod_slice.v \
    $(VIEWS_DIR)/demod_slice.spef $(VIEWS_DIR)/demod_slice.lef $(VIEWS_DIR)/demod_slice_func.sdc
	$(PYTHON) scripts/check_views_timing.py --views $(VIEWS_DIR) --work $(VIEW_CHECKS_DIR) --corner slow
	$(PYTHON) scripts/check_views_timing.py --views $(VIEWS_DIR) --work $(VIEW_CHECKS_DIR) --corner fast

# Bad copies of the good views, each of which must fail its check
check-views-selftest: $(VIEWS_DIR)/demod_slice.lef $(VIEWS_DIR)/demod_slice_slow.lib $(VIEWS_DIR)/demod_slice_fast.lib \
    $(VIEWS_DIR)/demod_slice_func.sdc $(FLOW_DIR)/8_final.def $(FLOW_DIR)/1_synth.sync
	$(PYTHON) scripts/check_views_selftest.py $(VIEWS_DIR) $(FLOW_DIR) $(VIEW_CHECKS_DIR)/selftest
